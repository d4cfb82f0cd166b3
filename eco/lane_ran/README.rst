Lane run flag
=============

``rtl.patch`` adds one register to the lane, ``lane_ran``, which is set once
the lane runs after its reset and cleared by the reset. It is read as bit 4
of the epoch status word (field 7, ``CH_EPOCH``). The change is not part of
the design. It is the trial of a spare flop in the metal-only ECO stage
(``make eco-metal LEVEL=lane ECO_RTL_PATCH=eco/lane_ran/rtl.patch``).

A channel answers a status read only while its lane runs, so every epoch
word that the bench reads with ``CODE_OK`` has bit 4 set. The bench sees the
change in those reads, and ``bench.patch`` sets the bit in the expected words
from the case files and after a channel restart.
