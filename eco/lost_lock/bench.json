{
  "plusargs": [
    "+test=lost_lock",
    "+test=lost_lock_flag",
    "+test=lost_lock_read",
    "+test=lost_lock_restart"
  ]
}
