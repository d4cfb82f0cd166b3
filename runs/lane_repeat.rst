Lane layout repeated
====================

The layout and sign-off stages run on a fixed thread count (``FLOW_THREADS``
in the Makefile, 8), which a caller's ``THREADS`` or job count does not
change. To show that a clean build lays out the same lane each time, two
fresh clones of commit b11104f, each with an empty build folder, ran
``make gds-lane`` side by side on this machine.

.. list-table::
   :header-rows: 1

   * - File
     - First clone
     - Second clone
   * - ``demod_lane.v`` (synthesis)
     - ``634ad711...``
     - ``634ad711...``
   * - ``13_final.def``
     - ``dee8544cb9a855de634568fd54520bdf62eae8ac1ac1b8d7732d4a0dbf803d79``
     - the same
   * - ``demod_lane.gds``
     - ``72077f62...``
     - ``899cebbc...``

The final DEF is the same in both. The GDS files differed only because the
GDS writer stamped the time of writing into the library and structure
headers. The merge now writes no time stamps (``flow/merge_gds.py``), and two
merges of the same DEF then gave the same file (``dd8a5a49...``).

The first clone's lane, signed off as part of the clean run
(runs/clean_signoff.rst), gave SIGNOFF PASS with setup +42.6 ps at SS, hold
+12.8 ps at FF and 37.586 mW.

Synthesis to GDS took 3 minutes 45 seconds on the second clone, while the
first ran beside it.
