Status request flag
===================

``rtl.patch`` adds one register to the lane, ``sts_req_seen``, which takes
the ``sts_req`` input on every cycle, without reset. It is read as bit 4 of
the epoch status word (field 7, ``CH_EPOCH``). The change is not part of
the design. It is the trial of hold repair with spare buffers in the
metal-only ECO stage
(``make eco-metal LEVEL=lane ECO_RTL_PATCH=eco/hold_trial/rtl.patch``).

The new register's data input is the ``sts_req`` port net itself, with no
buffer or gate between them, and the port's minimum input delay is 0 from
the mean clock arrival. On the release lane the register lands on
``spare17_flop0``, and the path misses hold at SS and FF until the stage
puts spare buffers in front of the flop.

The status word is loaded in the cycle after a request, when
``sts_req_seen`` is set, so bit 4 is set in every epoch word that a
request loads. A channel answers a status read only while its lane runs,
and ``bench.patch`` sets the bit in the expected epoch words of running
channels, from the case files and after a channel restart.
