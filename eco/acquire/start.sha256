dee8544cb9a855de634568fd54520bdf62eae8ac1ac1b8d7732d4a0dbf803d79  13_final.def
