ECO trial
=========

``rtl.patch`` puts a format number (1) in bits 7:4 of the lane's epoch status word (field 7). It is not part
of the design. It exists to run the ECO stage on the routed lane (``make eco-lane``) between functional
changes, so that the stage is known to work when the next change comes.
