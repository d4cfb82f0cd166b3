Status format number
====================

``rtl.patch`` puts a format number (1) in bits 7:4 of the lane's epoch
status word (field 7, ``CH_EPOCH``). It is not part of the design. It is
the trial of spare logic gates in the metal-only ECO stage
(``make eco-metal LEVEL=lane ECO_RTL_PATCH=eco/status_format/rtl.patch``),
and the cell-adding stage takes it too (``make eco-lane``).

The bench sees the change in every read of a running channel's epoch word.
The case files hold those words as the model writes them, without the
number, so ``bench.patch`` sets bits 7:4 of the expected word for each
such read from a case file and after a channel restart.
