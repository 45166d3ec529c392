Spare cells at both levels
==========================

Release 1.3 adds spare-cell clusters to both levels (stage 2_6_spares of
the partition, 2_8_spares of the top). This record follows the builds that
decided how the spares are left and where they stand, and the empty-build
``make signoff`` of the release 1.3 candidate.

Tie nets and clocked flops
--------------------------

The first partition build named each tie net like its TIELOx1 cell, and
tied the spare flops' CLK, SE and SI low. Its sign-off run failed in
gatesim, equiv, rtl, structure, crossings, power and IR, because Yosys
refuses a net and a cell of one name:

.. code-block:: text

   ERROR gatesim  10 of 11 items passed, 116 s
           error final/build: yosys exited with 1: .../layout/final.v:54600: ERROR: Cannot add cell
           `\spare_core_0_tie0' because a signal with the same name was already created at .../final.v:12611.7-12611.24!

and in constrained, because a flop with a tied clock is clocked in no
mode:

.. code-block:: text

   FAIL  constrained  16 of 19 items passed, 154 s
           fail registers: 46 registers are clocked in no mode: spare_lock_0_flop0/CLK, ...

The tie nets are now ``spare_<region>_<cluster>_low<k>``, and each spare
flop hangs on its region's clock and on scan_en before the tree and the
chains are built, with only D tied low. The next partition build passed
every check of its sign-off run but the record, whose figures the spares
and the new testbench had moved.

The partition
-------------

The partition's DEF from that build equals the empty-build run's byte for
byte. Its figures against release 1.2:

=====================================  ===============  ===============
Figure                                 Release 1.2      Release 1.3
=====================================  ===============  ===============
cells (working logic), spare cells     15,520, none     15,564, 391
cell area with spares                  2,376.0 um2      2,428.5 um2
utilization with / without spares      66.0%            67.5% / 66.2%
setup, func, SS                        +69.9 ps         +34.9 ps
hold, func, SS / FF                    +31.5 / +13.4    +38.3 / +13.4 ps
clk_core clock pins                    193              205
clock-pin slew at TT                   21.1 ps          16.3 ps
wire length                            85,793 um        87,974 um
power on test=workload                 9.457 mW         9.857 mW
=====================================  ===============  ===============

The worst setup path is the same in both, u_elastic.read_pointer[2] to a
read_word register through the read mux. In release 1.3 the clk_core tree,
with its twelve spare flops, was built with one more level
(clkbuf_0_clk_core, clkbuf_1_0__f_clk_core, clkbuf_leaf_4_clk_core): the
launch register's clock came 21.8 ps later and the capture register's
14.7 ps later, and the data path took 25.4 ps more through a different
chain of repair buffers. The power figure now comes from the partition's
own workload run (8.7 us), where release 1.2's came from the top's
testbench with the partition inside it.

The top
-------

The top's first placement with spares put 14 clusters in the north strip,
where the AXI slave and the configuration registers are placed. At global
route the repair legalized buffers up to 54.5 um from their places (45.4
um in release 1.2), and the AXI paths missed setup by 131 ps on the global
route's estimate:

.. code-block:: text

   global_route: setup -43.9 ps, hold -25.3 ps before repair
   global_route: setup -131.0 ps, hold -21.8 ps after repair

A trial with four clusters in the north strip and five in the plane 0
channel stopped at the same stage, in the incremental route after repair
(GRT-0232, congestion too high), and the regions of 0c196ae were kept.
After detailed routing the AXI miss was gone (+18.6 ps setup and +22.3 ps
hold at SS in func before the ECO), but the long nets stayed, and the
sign-off run found them:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 126 s
           fail slew/func/SS: 12 pins over; worst output4389/A 0.8719 ns (at most 0.32), _60635_/A 0.8315 ns
   FAIL  clocks       11 of 13 items passed, 560 s
           fail slew/func/TT: 88.994 ps (at most 60), u_planes.u_plane2.valid_seen$_DFF_P_/CLK; 6 of 9245 pins over

The data pins sit on nine nets from the AXI ports and to the plane 0 input
registers, driven by BUFx2 to BUFx12f buffers 52 to 87 um from their loads. The ECO
passes repair slew on placement estimates, which stay under the limit, so
they inserted 0 to 2 buffers a pass. The new stage 5_6_slew_eco reads the
extracted routes, sizes each driver up to BUFx12f and adds a BUFx8 halfway
to the pins over the limit. On a copy of the build it added 9 buffers,
resized 6 drivers, routed 24 nets with no router violation and left no pin
over the limit at SS.

The clock pins are the six registers of clknet_leaf_67_clk_free_tap_net4645,
a BUFx8 at (115.3, 72.6) um. The tree builder also hung plane 3's
valid_seen on it, placed at (93.6, 28.4) um beside partition 3's lnk_valid
pin, 66 um away: no leaf of the free clock stands nearer, the nearest
leaves there being deskew3's gated ones. The stage's rule for registers
more than 50 um from their leaf found no nearer leaf of the same tap and
moved none. The same leaf gives the latest clk_core arrival of the flat
skew, 145.8 ps at SS (release 1.2: 87.4 ps), so both stay listed.

Flat timing
-----------

The own flat timing of the first run missed setup by 17.3 ps at SS on the
rx data inputs of partition 0 (TNS -104.0 ps), for example rx0_data[48] to
u_link0/u_capture.present_word[48] through 14 hold buffers of the
partition, and the block-wide skew above. The partition's own sign-off
times those inputs against its rx_clk pin and passes them.

Figures after the slew ECO
--------------------------

The slew ECO stage on the run's build added 9 buffers and resized 6
drivers, with no router violation. ``make signoff`` at d9c0e92 then gave:

=====================================  =================  ==================  ===============
Figure                                 Before the stage   After the stage     Release 1.2
=====================================  =================  ==================  ===============
worst data slew, SS                    0.872 ns           0.314 ns            0.282 ns
pins over 0.32 ns, SS                  12                 0                   0
clock-pin slew, TT                     89.0 ps            89.0 ps             42.1 ps
top setup, func, SS / FF               +10.0 / +264.1     +10.0 / +263.7 ps   +18.5 / +241.2
top hold, func, SS / FF                +22.6 / +10.0      +22.3 / +10.0 ps    +15.3 / +10.1
top hold, shift, FF                    +8.9               +9.2 ps             +6.3
flat setup, func, SS                   -17.3              -17.2 ps            +18.5
flat hold, shift, FF                   +4.4               +4.5 ps             +7.8
flat clk_core skew, SS                 145.8              145.8 ps            87.4
eab_top verdict                        FAIL (2 checks)    OPEN (clocks)       PASS
=====================================  =================  ==================  ===============

Every other check of both sign-off runs passed, and so did the scan flush
(22,117 flops in 16 chains), the reset checks and the targets.

Not run
-------

``signoff run --release``, ``make handoff`` and ``make handoff-test`` were
not run on the candidate, since it is not signed off.
