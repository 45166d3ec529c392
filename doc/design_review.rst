Kalamazoo-EAB design review
===========================

The plan was reviewed against the requirements before design work by
working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans and
the design's own hazards. Each finding below was shown with a failing case,
and the plan was then fixed. A second reading of the plan and the
requirements gave the cases S1 to S5, which changed the design. The test or
run named in the last column covers each row. Bench runs are named by their
plusargs in the Kalamazoo-EAB verification document.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The marker write was recorded as the marker word passed, so release's
       first read on the last plane reached the SRAM before words 0 and 1 of
       the first cell were written, and returned stale data or met the write
       on the port.
     - high
     - The marker write is the write of the frame's first entry. A marker
       flag travels with that entry through packer and staging, so release
       reads at the end of cycle 2 and registers data in cycle 3.
     - bench run test=phase (release at every phase of the last plane's
       words); the release model's read-after-write check
   * - R2
     - With lock requiring markers exactly 1,025 words apart, planes at +100
       and -100 ppm delivered frames at their own rates, and the fast plane's
       buffer filled within about 20 frames from 300 ns of skew.
     - high
     - One fabric frame rate on all planes, 250 ppm below the link frame
       rate, with idle words that the elastic buffer deletes. Lock accepts up
       to four idle words before a marker.
     - bench run test=ppm (planes at +100 and -100 ppm, enlarged offsets with
       the idle rate to match)
   * - R3
     - Release started with the planes locked at that moment. A plane that
       locked 50 ns later recorded every frame after the others had read
       into it, so it never joined.
     - high
     - On a lock gain or enable, release holds at a frame boundary until the
       plane records that frame, or for at most 300 ns.
     - bench run test=planes (late lock at bring-up, lock flap in mid-traffic);
       the release model's join scenario
   * - R4
     - The clk_cfg divider was cleared by the synchronized core reset, so
       clk_cfg stopped and the AXI logic never saw a reset. A stale AWREADY
       could complete a write that the reset had dropped.
     - high
     - The divider is cleared for one cycle only, so clk_cfg runs through a
       core reset. During a core reset the slave accepts no request and
       answers an accepted one with SLVERR.
     - bench runs test=resets (rst_core_n alone during AXI writes and reads,
       an access in the first cycle after)
   * - R5
     - Enable registers on the ungated trunk at the cluster were clocked about
       150 ps ahead of the leaf flops feeding them, against the 100 ps skew
       limit.
     - high
     - Each enable register sits beside its gate and is clocked from a tap
       balanced to its region's leaves.
     - the project's skew and gate-enable scripts at every corner; on the final
       layout, release 1.2's make signoff (gate enables +382.3 ps at SS)
   * - R6
     - The top's cell area was underestimated, and the die gave 36% at the top
       instead of 52%.
     - high
     - A flop-based area estimate, a die of about 167 x 222 um, and the
       outline fixed at RTL freeze from synthesized areas.
     - the first synthesis's counts and areas in the run records; the
       floorplan check's utilization figure
   * - R7
     - At 300 ns of skew the early plane held 124.5 of 128 entries, so a
       three-cycle credit pause overflowed it.
     - medium
     - The usable skew is 125 entries. The three entries left cover the
       release loop and a credit pause of about eight cycles. A longer pause
       at that skew is a counted overflow.
     - bench run test=skew (tolerated pause with no loss, a longer one with a
       counted drop)
   * - R8
     - The partition's header check had no bit in the 256-bit entry, so a
       corrupted header left as a beat.
     - medium
     - The merge recomputes each header's HEC with four CRC-8 trees.
     - bench run test=errors (corrupted headers on each plane)
   * - R9
     - A core reset with all credits spent had no right restart value for the
       credit counter.
     - medium
     - The packet buffer's credit state is reset with rst_core_n (an
       integration rule) and the counter restarts at its full count.
     - bench runs test=resets (core reset with credits outstanding)
   * - R10
     - The partition's gated clk_core froze its elastic read side while the
       rx side went on writing, so a re-enable could read a torn marker.
     - medium
     - Gates stay open while the plane is enabled. Both sides of the elastic
       buffer are held clear from before the gates close until four cycles
       after they reopen.
     - bench run test=planes (plane disabled and re-enabled in mid-traffic)
   * - R11
     - The 8.36 x 42 um schedule SRAM did not fit in the 10.8 um gap between
       the plane 1 and plane 2 blocks.
     - medium
     - It stands upright and mirrored at the north end of the merge strip,
       with its read data registered once on the way to the merge. The
       rotated placement in the north strip of the first fix was dropped,
       because the router could not reach rd_out[0].
     - the floorplan check in CI; on the final layout, release 1.2's make
       signoff (routed with no marker)
   * - R12
     - The merge's vertical buses needed more M7 tracks than remain beside the
       reservation, the trunk and the straps.
     - medium
     - They use M5 and M3 over the macros, whose obstructions stop at M4.
     - the global-route congestion report; the M7 reservation check; on the
       final layout, release 1.2's make signoff (75.2% of M7 tracks free)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a realignment, slots that the merge had not reached in the
       interrupted frame kept stale expected sequences and failed the
       sequence check for good. A core reset did this to all 256 slots,
       since the SRAM keeps its contents.
     - high
     - Base sequences are multiples of four. The first frame after every
       alignment reloads each slot's base from its first good cell and
       delivers the slot.
     - bench runs test=skew (overflow and realignment) and test=resets (core
       reset alone); the schedule model
   * - S2
     - A locked plane 400 ns late made every alignment wait without limit,
       so the three good planes overflowed each frame. A stopped recovered
       clock kept its plane looking locked.
     - high
     - Every alignment ends 300 ns after the first marker write. A plane that
       delivers no word for 128 clk_core cycles is taken as unlocked.
     - bench run test=planes (late plane, stopped clock); the release model
   * - S3
     - A plane enabled just after its marker recorded only the next frame,
       the hold on the current frame timed out, and no later event retried
       the join. The hold could also overflow running planes.
     - high
     - Release holds only at frames after the joining plane's first recorded
       marker, tries again at later frames, and ends each hold 300 ns after
       the earliest marker write of that frame.
     - bench run test=planes (enable just after the marker); the release
       model
   * - S4
     - The plan did not say whether idle words advance the scrambler, and a
       mismatch corrupted slot 0 after every frame with an idle word.
     - medium
     - Idle and marker words are sent unscrambled and hold the scrambler and
       descrambler state. The interface document gives the bit order.
     - the reference model's scrambler vector with an idle word; bench run
       test=workload (idle words in every run)
   * - S5
     - The lock synchronizer ran on the partition's gated clk_core, so a
       disabled plane's lock state was frozen and software waiting for lock
       before enabling waited for ever.
     - medium
     - lnk_locked leaves the partition from an rx_clk flop and is
       synchronized at the top on the ungated clk_core.
     - bench run test=planes (lock gained while disabled, read in STATUS)

Findings on the layout
----------------------

The first routed top and its flat timing gave the cases L1 to L7, which
changed the design or its flow. Each is covered by release 1.2's
``make signoff`` (commit cf14b66), named in the README, where both levels
are signed off and flat timing passes in both modes. The clock-pin slew
that L7 broke meets on the west tap, and, since each SRAM clock pin has a
leaf of its own, on every leaf (run record Clock-pin slew and test port
slew at the top). The top's layout of the mended RTL gave case L8, which
its sign-off (README, section Mended RTL) covers.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - In shift each partition took scan_clk at its scan_clk pin straight
       from the port, and at its clk_core pin through the root mux and the
       trunk. Flat shift hold from its rx registers to its clk_core
       synchronizers was -789.8 ps.
     - high
     - The partition's scan_clk pin is fed from its own clk_core branch
       through an AND with test_mode beside the pin, which holds it low in
       functional mode. The partition's shift hold repair takes the gate's
       lag on its internal paths.
     - flat timing in shift (make checks-flat); the scan flush of every
       chain
   * - L2
     - The partition counted its rx_data budget from its own rx registers,
       about 200 ps after its pin, while the PCS launches against rx_clk at
       the top's port. Hold at the partition pins was -87.6 ps against the
       views.
     - high
     - The budget counts from the rx_clk pin, and the partition pads its
       own inputs.
     - sign-off slack at both levels
   * - L3
     - In shift both root muxes passed scan_clk straight from the port, so
       the clk_cfg registers ran a whole divider path ahead of the clk_core
       leaves (-300.5 ps of hold).
     - high
     - scan_clk reaches the configuration mux through delay buffers that
       match the divider's lag, and hold is repaired in shift at SS and FF.
     - sign-off slack in shift
   * - L4
     - The north ports covered the outermost VSS rail, pdngen cut eleven
       of twelve straps back one rail, and 25 um of rail hung on one via
       stack (7.39% static drop).
     - medium
     - M3 links join the cut straps' stacks to the edge rails.
     - sign-off ir
   * - L5
     - M6 shapes of 0.064 um broke the deck's width rule (M6.W.3), at the
       top's east pins and the trunk's wide rule.
     - medium
     - M6 pins are 0.032 um, and the trunk keeps single width with double
       spacing on M6.
     - sign-off drc
   * - L6
     - A wire to the lowest pin of an upper bank ran 12 nm from the abutting
       lower bank (8 M4 spacing markers).
     - low
     - The banks of a column stand 0.96 um apart.
     - sign-off routing
   * - L7
     - Ungated registers behind the partitions hung on the free tap's tree,
       whose branch points were moved off the partitions, and came 110 ps
       late. One leaf across the die gave 156 ps of clock slew.
     - medium
     - They have taps of their own at the west end of the cluster gap.
     - the flat skew figure (make checks-flat); sign-off clocks
   * - L8
     - Vertical M7 wires of the trunk rule were 0.064 um wide, a width that
       M7's width table lacks (M7.W.3). The deck marked only a 0.58 um
       piece of clk_free; its 1.34 um piece and five longer pieces of the
       upper trunk had no marker.
     - high
     - The trunk width stage sets the rule's M7 width to 0.032 um on the
       routed database and routes its nets with M7 wires again; the top's
       GDS is kept only if every drawn shape of M2 to M7 is in its
       layer's width table.
     - sign-off drc; the width table check (make top-final, make
       width-table-test)
