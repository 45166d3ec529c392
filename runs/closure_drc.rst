Top DRC and router markers
==========================

The first routed top left 8 router markers and 250 DRC markers:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 8 markers where the stacked banks of a column abut
   fail rule/M6.W.3: 250 of 'M6 vertical width may not be an even integer
   multiple of its minimum width'

Causes and fixes
----------------

* 248 M6.W.3 markers lay on the top's east-edge M6 pins, 0.064 um wide. The
  deck forbids even multiples of the 0.032 um minimum, and M6's width
  table allows nothing between 0.032 and 0.16 um. The top's M6 pins are now
  0.032 um, as in the partition (``pin_widths`` in ``flow/eab_top/pins.tcl``).
* The other 2 lay on the trunk's double-width M6 beside the middle trunk
  buffer. The trunk rule keeps double width on M7 and double spacing on M6,
  with single width there (``trunk_rule``).
* The 8 M4 spacing markers were on the wire into the upper bank's
  ``rd_out[0]``, 48 nm above its lower edge, which ran 12 nm from the
  abutting lower bank. The two banks of a column now stand 0.96 um apart
  (20 M4 tracks, ``bank_gap``), inside their halos. The 12 um channels
  between the partitions are unchanged.

The trial route of the fixed top (the flow of commit cc80b94)
ended with 0 router markers after 31 minutes on eight threads, and so did
the release run's route.

Release 1.0's sign-off found no DRC marker and no router marker on the top
(``drc`` 3 of 3 and ``routing`` 6 of 6 once the obsolete pending rows were
gone), and LVS passed.
