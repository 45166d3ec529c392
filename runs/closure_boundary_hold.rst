Hold at the partition boundary
==============================

The first full sign-off of the top missed functional hold on the rx data
at the partition pins, against the partition's views:

.. code-block:: text

   FAIL  slack
         fail hold/func/SS: -87.6 ps, 512 of 19,939 endpoints
         (rx0_data[16] to u_link0, library hold time 101.4 ps)

Flat timing over both netlists met the same paths at SS (+6.8 ps), so the
miss lay in the budget, not in the layout. The partition counted its
rx_data budget from the mean arrival of its own rx_clk registers, about
200 ps after its pin, while the PCS launches against rx_clk at the top's
port. The routed top takes rx_clk straight to the partition pin (2.3 ps of
wire) and each data bit through an input buffer (24.3 ps at SS), so the
data reaches the partition pin 22 ps after the clock at the earliest and
505.6 ps at the latest. The view's hold arc of 101.4 ps (the insertion
less the data path) could never be met by the top.

Fix
---

The partition's rx_data budget now counts from the rx_clk pin
(``set_input_delay -clock rx_clk``, min 0 and max 510 ps), judged with
``against = "pin"`` in the partition's sign-off configuration. The
partition's own hold repair then pads its inputs inside the outline:

.. code-block:: text

   repair_timing: setup -37.4 ps, hold -229.3 ps before repair
   [INFO RSZ-0032] Inserted 2162 hold buffers.
   repair_timing: setup 54.6 ps, hold 15.0 ps after repair
   final: 15520 cells, 2376.0 um2, utilization 66.0%

The top no longer exempts the rx data ports from hold repair.

The flat fast-corner hold miss at ``u_axi.access_address`` on clk_cfg
(-23.7 ps) was not traced to its cause. The top now repairs hold in both
modes at both corners, each in a session of its own, and the ECO stage
repairs again on the extracted routed database. The release run's flat
timing below shows whether it is gone.

Result
------

=====================================  ==================  ==================
Figure                                 First routed top    Release 1.0
=====================================  ==================  ==================
eab_top func hold against the views,   -87.6 / -65.6 ps    +10.7 / +5.5 ps
SS / FF
eab_link func hold, SS / FF            +7.4 ps (SS)        +31.5 / +13.4 ps
flat func hold, SS / FF                +6.8 / -23.7 ps     +10.7 / +1.9 ps
eab_link cells, routed                 14,442              15,520
=====================================  ==================  ==================

The partition's 2,162 input hold buffers cost 1,078 cells and keep it at
66.0% of its frozen outline. Flat fast-corner hold now passes with 1.9 ps,
less than the 15 ps margin that the repairs keep. The path that sets it
was not read.
