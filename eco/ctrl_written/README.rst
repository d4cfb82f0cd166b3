LANE_CTRL written flag
======================

``rtl.patch`` adds one register to the hub's register block,
``ctrl_written``, which is set by the first write of ``LANE_CTRL`` after
reset. It is read as bit 4 of ``LANE_CTRL``. The change is not part of the
design. It is the trial of a spare flop at the top
(``make eco-metal LEVEL=top ECO_RTL_PATCH=eco/ctrl_written/rtl.patch``).

The bench reads ``LANE_CTRL`` after reset, after writes and with its unused
bits written, and compares the exact word. ``bench.patch`` keeps a flag of
its own that every accepted write of ``LANE_CTRL`` sets and the bench's
reset clears, and expects bit 4 to follow it.
