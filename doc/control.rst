Kalamazoo-EAB control
=====================

The control logic of eab_top makes the block's clocks and resets, turns
planes on and off, and gives the AXI4-Lite master its view of the
registers. It is built from five modules: eab_clocks (u_clocks), eab_planes
(u_planes, with one eab_plane_control per plane), eab_axi (u_axi), eab_regs
(u_regs, with 32 eab_event_counter instances) and the top itself, eab_top.
What you see at the ports and registers is given in the Kalamazoo-EAB
interface document. This document tells you how the control logic produces
it and what it expects of the rest of the block.

Clocks
------

clk_core enters the root mux u_clocks/u_core_mux at its pin. Its output,
clk_free, is the ungated core clock. Release, schedule control, the credit
counter, the registers, the counters, the gate enable registers and every
synchronizer on the core side run on it.

The divider flop u_clocks/cfg_divider toggles on clk_free. Its output passes
through the clock buffer u_clocks/u_cfg_buf, whose output pin
u_cfg_buf/u_buf/Y is the source of the generated clock clk_cfg (divide by
two of clk_core), and then through the shift-mode mux u_clocks/u_cfg_mux.
clk_cfg_out is the output of that mux, and the forwarded clock and the
internal clk_cfg are the same net there. In shift mode (test_mode = 1)
every mux selects scan_clk.

The divider is cleared only in the first clk_core cycle in which the
synchronized core reset is low. clk_cfg therefore keeps running through a
core reset and the AXI slave can see it. The clear can only stretch one low
phase of clk_cfg to two clk_core periods and never makes a short pulse.
The clear condition is written so that a divider that starts at X in a
four-state simulation is cleared by the first core reset.

Regional gates
~~~~~~~~~~~~~~

Nine ICGx2 gates (eab_clock_gate) sit in the clock cluster. Each has an
enable register on clk_free beside it. test_mode drives every gate's test
enable and opens all gates in shift mode.

==============  =============  ========================  ===========================================
Gate instance   Clock          Region                    Open while
==============  =============  ========================  ===========================================
u_gate_link0    clk_link[0]    u_link0 (clk_core pin)    core reset, or plane 0 clock on
u_gate_link1    clk_link[1]    u_link1                   core reset, or plane 1 clock on
u_gate_link2    clk_link[2]    u_link2                   core reset, or plane 2 clock on
u_gate_link3    clk_link[3]    u_link3                   core reset, or plane 3 clock on
u_gate_deskew0  clk_deskew[0]  u_deskew0                 core reset, or plane 0 clock on
u_gate_deskew1  clk_deskew[1]  u_deskew1                 core reset, or plane 1 clock on
u_gate_deskew2  clk_deskew[2]  u_deskew2                 core reset, or plane 2 clock on
u_gate_deskew3  clk_deskew[3]  u_deskew3                 core reset, or plane 3 clock on
u_gate_merge    clk_merge      u_merge, eg_* registers   core reset, any plane clock on,
                               of u_egress               read_pending or merge_busy
==============  =============  ========================  ===========================================

"Core reset" is the synchronized rst_core_n, and "plane clock on" is the
clock_on output of the plane's eab_plane_control, which is high from the
start of the enable sequence to the end of the disable sequence. The enable
registers are link_gate_enable[3:0], deskew_gate_enable[3:0] and
merge_gate_enable in u_clocks. Each register samples its condition on
clk_free. The logic that feeds it has a full cycle, and the wire from the
register to its gate has the rest of the next one. The partition and deskew enables of
one plane have the same input, and the keep attribute on their always block
stops synthesis from merging them, because each must sit beside its own
gate.

The merge clock also runs while release has a deskew read in flight
(read_pending) or the merge holds a cell or a beat (merge_busy), because a
merge clock that stops while a beat is on eg_valid repeats the beat. The
gate passes one more edge after both fall, which clears eg_valid and the
merge's event pulses. The merge must therefore keep beat_valid low whenever
merge_busy is low.

Resets
------

===================  =====================  ==========  ===============================================
Synchronizer         Input                  Clock       Output and use
===================  =====================  ==========  ===============================================
u_core_reset_sync    rst_core_n             clk_free    core_rst_n, to every clk_core and gated region
u_cfg_reset_sync     s_axi_aresetn          clk_cfg     cfg_rst_n, to the AXI slave only
===================  =====================  ==========  ===============================================

Both are two-flop samplers (eab_reset_sync), and their outputs are used as
synchronous resets because ASAP7 scan flops have no asynchronous reset. The
rx resets are synchronized inside each partition.

Each partition gets its own core reset, link_rst_n[p], from the plane's
enable register. It is low while the core is in reset, while the plane is
disabled and during the enable sequence. The deskew block of the plane gets
plane_hold[p], which is its complement.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The control logic needs the following parts of the minimum lengths given
in the interface document. The cycle counts are counted from the first
clock edge that samples the asserted reset.

=======================================================  =================
Step after rst_core_n is asserted                        clk_core cycles
=======================================================  =================
u_core_reset_sync asserts core_rst_n                     2
gate enable registers open every gate                    1
gated regions take the reset on their first edge         1
plane enable registers pull link_rst_n low               1, with the gates
core_ready, then core_active on clk_cfg                  up to 3
slave drops its core request and answers SLVERR          up to 2
=======================================================  =================

The slave has dropped its request about 8 cycles after rst_core_n falls,
which must happen before eab_regs leaves reset, or eab_regs could start the
dropped request after the reset. The elastic clear inside each partition
takes about 8 cycles more. Both fit well within 32 clk_core cycles.

For s_axi_aresetn the slave needs 2 clk_cfg cycles for u_cfg_reset_sync and
1 to clear its handshake registers, within the 8 clk_cfg cycles allowed.
A core access that the slave had started before its reset finishes on the
core side on its own. The slave starts its next core access only after the
acknowledge of that one has fallen.

Plane enable sequence
---------------------

Each eab_plane_control steps through four states, driven by its bit of
CTRL.plane_enable:

========  ========  ============  ============  =====================================
State     clock_on  plane_enable  plane_hold,   Leaves when
                                  link_rst_n
========  ========  ============  ============  =====================================
OFF       0         0             held          CTRL bit set
OPENING   1         0             held          4 steps done (to ON), or bit cleared
                                                (to CLOSING)
ON        1         1             released      CTRL bit cleared
CLOSING   1         0             held          3 steps done (to OFF)
========  ========  ============  ============  =====================================

The cycle tables below count clk_core edges from the edge (w) that writes
CTRL.

==========  ==================================================================
Edge        Enable
==========  ==================================================================
w + 1       OPENING, clock_on rises
w + 2       the gate enable registers rise
w + 3       first gated edge, the partition and deskew take the held reset
w + 3..6    four gated edges with the plane held
w + 6       plane_enable rises, plane_hold and link_rst_n are released
==========  ==================================================================

==========  ==================================================================
Edge        Disable
==========  ==================================================================
w + 1       CLOSING, plane_enable falls, plane_hold and link_rst_n are asserted
w + 2..6    five gated edges with the plane held
w + 5       clock_on falls
w + 6       the gate enable registers fall, w + 7 is the first edge stopped
==========  ==================================================================

Release sees a disabled plane leave at w + 1, before its deskew is
cleared, so the other members go on without a pause. The partition clears
its event outputs and its elastic buffer on the held edges before the gate
closes, so no output of a stopped partition is frozen high.

Lock state and stopped links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

lnk_locked of each partition is synchronized by u_planes/u_planeN/u_lock_sync
on clk_free, which keeps running while the plane is disabled. STATUS.locked
therefore shows the lock state of a disabled plane too. Each
plane also registers lnk_valid and counts the clk_core cycles since the
last word. When an enabled plane has delivered no word for 128 cycles, its
effective lock (plane_locked, STATUS.locked) is cleared until it delivers
again. The count is held at zero while the plane is disabled.

Note that after an enable the partition delivers nothing until the next
marker, which can take up to one frame (about 1,390 clk_core cycles). An
enabled plane therefore shows as unlocked from 128 cycles after its enable
until its first marker arrives. plane_locked rises again three cycles after the
partition delivers that word, before the deskew records the frame's first
entry.

AXI4-Lite slave
---------------

eab_axi runs on clk_cfg. It serves one request at a time. In its idle state
it looks at AWVALID, WVALID and ARVALID and chooses a write if either write
channel is valid, or else a read. It then raises the ready of each channel
that it still needs for that request, one cycle later. A write waits until
both its address and its data have been taken, in either order. AWREADY,
WREADY and ARREADY are registered outputs and are low in the slave's own
reset.

The slave passes each request to eab_regs on clk_core with a four-phase
handshake. access_request rises only after the previous
access_acknowledge has fallen, and the address, write data and strobes are
held until the acknowledge. Every path from clk_cfg to clk_core ends in a
flop of eab_regs with at most one multiplexer in front of it, and every path
the other way ends in core_active, acknowledge_seen or s_axi_rdata. These
paths are timed in one clk_core period with no synchronizer.

A request counts as accepted from its first handshake. When the slave sees
the core in reset (core_active low) while it holds an accepted request, it
drops the core request and answers with SLVERR, with RDATA zero for a read.
It takes no new request until core_active is high again, and a request
that was still waiting for its first handshake is then served normally.
Note that the slave sees rst_core_n through the core reset synchronizer,
core_ready and core_active. The readies can stay high for up to 8 clk_core
cycles after rst_core_n is asserted.

A request whose core access has completed is answered with OKAY, even when
the slave sees the acknowledge and core_active low at the same edge. To
keep the answer true for a schedule write, which the reset does not undo,
the acknowledge must reach the slave whenever the write has landed.
access_acknowledge in eab_regs therefore has no core reset and follows the
handshake only, and eab_schedule starts no access while core_rst_n is low.
A write that lands in the last cycle before the reset is acknowledged in
the reset cycle, which is also the cycle that core_ready falls.

A register read takes five or six clk_cfg cycles from ARVALID to RVALID. A
schedule access takes up to four clk_core cycles more, while the merge keeps
the schedule SRAM busy.

In RTL and zero-delay netlist simulation clk_cfg rises a few delta cycles
after clk_core, because it comes from a flop. A clk_cfg flop then takes the
value that a clk_core flop took at the same edge, one clk_core cycle earlier
than in silicon. The handshakes above work with either order, but a
testbench must not count cycles across the two clocks, and must drive and
sample the AXI ports on clk_cfg_out.

Registers
---------

eab_regs runs on clk_free and is reset by core_rst_n. It captures the
request fields whenever it is idle, then works through three stages:

=========  ==================================================================
Stage      Work
=========  ==================================================================
decode     select flags and the one-hot counter select
access     CTRL write, counter clear, counter and register sample, or
           cfg_request to eab_schedule
reply      read data and access_acknowledge
=========  ==================================================================

======================  ==========================================================
Address                 Implementation
======================  ==========================================================
0x000 ID                constant 0x4541_4201
0x004 CTRL              plane_request[3:0], byte 0 strobe, reset to 0
0x008 STATUS            plane_locked, member, running, aligning, sampled
0x00C CREDITS           credit_count of eab_egress, sampled
0x100 to 0x17C          32 eab_event_counter instances, counter 8p + i
0x400 to 0x7FC          eab_schedule through cfg_request
other                   reads 0, writes ignored, OKAY
======================  ==========================================================

Counter i of plane p counts these events, each registered once in
event_seen before the counter:

===  ================  ====================================
i    Counter           Event
===  ================  ====================================
0    LINK_HEC_ERR      lnk_event[0] of u_link p
1    MARKER_ERR        lnk_event[1] of u_link p
2    LOCK_LOSS         lnk_event[2] of u_link p
3    IDLE_WORDS        lnk_event[3] of u_link p
4    OVERFLOW          overflow_event of u_deskew p
5    HEC_ERR           hec_error_event[p] of u_merge
6    SOURCE_ERR        source_error_event[p] of u_merge
7    SEQUENCE_ERR      sequence_error_event[p] of u_merge
===  ================  ====================================

A counter increments on its event until it reaches 0xFFFF. Any write to
its address clears it, whatever the strobes, and the clear takes priority
over an event in the same cycle. A read samples all 16 bits of the
addressed counter in one clk_core cycle through a one-hot AND-OR, so a
counting counter never reads torn.

The schedule window passes the slot (address bits [9:2]), the write flag,
the data and the strobes to eab_schedule and raises cfg_request. eab_regs
holds the request until cfg_acknowledge, takes cfg_read_data with the
acknowledge and drops the request. It starts no access while
cfg_acknowledge is still high.

Scan chain ports
----------------

=================  ==================  ====================================
Top-level port     Connected to        Chain
=================  ==================  ====================================
scan_in[1:0]       u_link0 scan_in     partition 0, rx_clk then clk_core
scan_in[3:2]       u_link1 scan_in     partition 1
scan_in[5:4]       u_link2 scan_in     partition 2
scan_in[7:6]       u_link3 scan_in     partition 3
scan_in[15:8]      open in RTL         the top's eight chains
scan_out[7:0]      partition scan_out  same order as scan_in
scan_out[15:8]     0 in RTL            the top's eight chains
=================  ==================  ====================================

The scan stitch connects the top's chains to scan_in[15:8] and
scan_out[15:8] and gates those outputs with test_mode. scan_en and
test_mode go from the top ports to every partition. Each partition's
scan_clk pin is driven from its own clk_core branch through an AND with
test_mode (u_scan_gate0 to u_scan_gate3), so in shift both of its clock
pins see scan_clk through the root mux and the trunk, and in functional
mode the pin is held low.
