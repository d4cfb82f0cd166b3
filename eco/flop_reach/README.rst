Eight status request flags
==========================

``rtl.patch`` adds eight registers to the lane, ``sts_req_seen[7:0]``, each
of which takes the ``sts_req`` input on every cycle, without reset. Their
AND is read as bit 4 of the epoch status word (field 7, ``CH_EPOCH``). The
change is not part of the design. It is the trial of the spare flops' own
reach in the metal-only ECO stage::

   make eco-metal LEVEL=lane ECO_RTL_PATCH=eco/flop_reach/rtl.patch ECO_FLOP_REACH=60

The eight flops balance near one point, between the ``sts_req`` port and
the status logic, and only seven spare flops lie within 40 um of it, so the
stage stops with the default reach and needs about 60 um. Like the single flag
of ``eco/hold_trial``, the flops nearest the port miss hold until the stage
puts spare buffers in front of them.

Bit 4 is set in every epoch word that a request loads, as in
``eco/hold_trial``, whose ``bench.patch`` this trial takes unchanged.
