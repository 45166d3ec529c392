Kalamazoo-EAB datapath
======================

The datapath of eab_top takes the words that each link partition delivers,
stores them in the plane's deskew buffer, reads all member planes in
lockstep, checks every cell against the slot schedule and sends the good
cells to the packet buffer. It is made of five modules:

============  =========  ==========  ==================================================
Module        Instances  Clock       Work
============  =========  ==========  ==================================================
eab_deskew    4          clk_deskew  packer, write staging, four SRAM banks, marker record
eab_release   1          clk_free    alignment, lockstep reads, joining and leaving
eab_schedule  1          clk_free    schedule SRAM, merge read and write-back, AXI access
eab_merge     1          clk_merge   HEC, source and sequence checks, order, slot buffer
eab_egress    1          both        egress registers on clk_merge, credits on clk_free
============  =========  ==========  ==================================================

Every module uses core_rst_n as a synchronous reset. Data registers have no
reset, so eg_data and eg_tag are unknown until the first beat, while
eg_valid is 0000.

Deskew buffer
-------------

Each plane's words are registered again at the deskew channel. The packer
pairs words 0 and 1, and words 2 and 3, of each cell into one 256-bit
entry, using lnk_first to find word 0. A marker word discards a half-built
entry, loads the frame number from bits [63:48] and marks the next entry as
the frame's first. Marker words are not stored.

=============  ======  ====================================================
Entry bits     Bank    Contents
=============  ======  ====================================================
[63:0]         0       first word, bits [63:0]
[127:64]       1       first word, bits [127:64] (the header in entry 0)
[191:128]      2       second word, bits [63:0]
[255:192]      3       second word, bits [127:64]
=============  ======  ====================================================

Entry 0 of a slot holds words 0 and 1, entry 1 holds words 2 and 3, so a
cell leaves as {entry 1, entry 0} with word i in bits [128i+127:128i].

A finished entry waits in a two-entry staging buffer and is written at the
write pointer in the first cycle that the port is free. A read has priority
over the staged write. The write of a frame's first entry is the marker
write: in that cycle marker_write is high, and at its end the plane records
the entry address and sets marker_written. The plane keeps one record, its
latest, until the next marker write replaces it. Note that frame_number
already holds the new frame from the marker word on, a few cycles before
the marker write, so release reads it only with a marker write.

The read pointer of a plane that is neither read nor a member of the release
set (member, from release) follows its latest marker write, so the first
read of a plane always starts at the first entry of its recorded frame. The
read command is registered beside the macros, and the read data is
registered when it returns and held until the next read returns. entry_ready
is high while an entry is written and not yet read, including an entry
written in the same cycle.

A plane that is read, or is a member, overflows when an entry is to be
written while all 128 entries hold unread data. The entry is dropped and
overflow_event pulses for one cycle. A member counts from the start of
release, so it overflows, and keeps its record, while release holds its
first read (behind merge room, for example). A plane that is neither read
nor a member never overflows. Its record is dropped instead once 128 entries
follow it, because the next write would overwrite the frame's first entry.
clear (from release) drops the record, sets the read pointer to the write
pointer and stops reading. hold clears the whole plane.

Release
-------

Release decides in each cycle whether to read the next entry on every
member plane. It reads at most every other cycle. A read goes ahead only
when every member has the entry written (entry_ready) and, for entry 0 of a
slot, when the merge has room.

The table gives the pipeline, counted from the cycle in which release
decides a read.

=====  ============================================================================
Cycle  Event
=====  ============================================================================
0      release decides and registers the read
1      read_strobe and schedule_read leave release
2      read command registered beside each plane's macros and beside the schedule
       SRAM; the SRAMs read at the end of the cycle
3      read data registered in the deskew channel, schedule entry registered
4      read data, tag and schedule entry at the merge; headers checked
5      check results registered; write-back on the schedule SRAM
6      error events; the slot can move into the slot buffer once entry 1 is in
=====  ============================================================================

Entry 1 is read two cycles after entry 0 at the earliest, so it reaches the
merge in cycle 6. Because entry_ready counts an entry written in the same
cycle, an ordinary read can be decided in the cycle of the last member's
write. Release registers every marker write (marker_seen) before it looks
at the frame number, so the reads that depend on marker records come later.

==========================================  ===============================
Read                                        Decided after the last marker
                                            write, in clk_core cycles
==========================================  ===============================
entry 0 of the frame after an alignment     3
entry 0 of a frame while a plane is tried   2, or at the end of the hold
any other read                              0
==========================================  ===============================

Alignment
~~~~~~~~~

Release aligns after a core reset, after an overflow, whenever the release
set becomes empty, after a join miss while the set is small (below) and
when an alignment ends with no plane. Every plane's buffer and record is
cleared as alignment starts (deskew_clear), and marker writes seen in that
cycle are dropped.

The first marker write by an eligible plane arms the candidate frame and
starts the 337-cycle alignment timer, unless its frame is behind the first
unread frame (below). Each plane then notes whether its latest record holds
the candidate (counted). Only records made at or after the candidate write
count, including those of planes that write in the same cycle as the
candidate. Release starts when every eligible plane is counted, or when the
timer reaches 337, with the counted planes as the release set. It takes
every non-empty set. If no counted plane is left, it aligns again.

After a realignment for a larger set, the candidate must come from a plane
outside the old set (excluded) while one of them is eligible. The first
frame after each start is a resynchronization frame (tag_resync), and its
entry 0 is never held.

When a running set stops (restart with run), release keeps the join frame
as the first frame not read (unread_frame). The candidate frame counts as
read from the start, because the join frame is already the candidate plus
one in the first frame. Until the next start, a plane whose frame number
is among the 32 frames before unread_frame (behind) cannot arm, so a new
alignment never takes a frame that the old set has read in part or whole.
The test is registered from frame_number, which is steady for some cycles
before the marker write.

Joining and leaving
~~~~~~~~~~~~~~~~~~~

The join frame (join_frame) is the frame whose entry 0 release reads next.
It is the candidate plus one while release aligns, and it steps at each
read of its entry 0. The join timer starts at the first marker write of the
join frame by a member, and marker writes of other frames never touch it.
For each plane, release keeps whether its latest record holds the join frame
(join_recorded) and whether that write came while the window was open
(join_in_window). Both are cleared with the timer at the read of entry 0.

A write of the join frame before the timer starts (early_write) is in window
and starts the plane's own lead timer. If the lead timer reaches 337 before
every member has recorded the join frame, the write leaves the window
(join_in_window falls). If every member has recorded the frame by then, the
window closes at that point (lead_closed) as well as when the join timer
reaches 337. The window therefore spans at most 337 cycles from the
earliest write in it, and a plane far ahead of the members is refused
without keeping the members out of window.

Every eligible plane outside the set that has written a marker since it
became eligible is tried at the join frame. The test does not use the
plane's record, because a plane outside the set drops its record 128 entries
after its marker, long before the next frame. Release holds the read of
entry 0 while a tried plane has not recorded the join frame and the window
is open, and also while a member's marker write has not been taken in yet.
At the read, the tried planes with an in-window record join, provided that
every member is in window too. Otherwise no plane joins.

If a tried plane is not admitted while the set, with the planes that join,
holds fewer than half of the eligible planes, release aligns again instead
of reading. This is not counted as an overflow. The verdict is registered
one cycle ahead of the read, so the hold, the joiners and the realignment
add no logic in front of the read decision.

A member that stops being eligible leaves in the same cycle. Its buffer is
cleared, and reads still in flight for it are dropped from their tags, so
its cells are not delivered. On an overflow of a member, release stops,
drops every read in flight, clears every plane and aligns again. Reads in
flight at a realignment for a larger set are delivered.

Merge room
~~~~~~~~~~

An entry 0 read reaches the deskew read registers four cycles later, over
the entry 1 of the slot before it. The merge must have moved that slot into
its slot buffer by then, which needs the slot already in the buffer to be
sent within four cycles. Release therefore reads entry 0 only when no
earlier slot is in flight or waiting (slot_waiting), or when credit_count
is at least merge_beats. Because the check counts only credits that are
already in the counter, a slot is never read into a place that it cannot
leave in time.

Schedule
--------

The schedule SRAM is read once per slot, in cycle 2 of the entry 0 read,
and written back in cycle 5. Release starts a slot at most every four
cycles, so at most two busy cycles come in a row. The entry is registered
once on its way to the merge.

A pending register holds the slot between the merge's read and its
write-back. Every byte that an AXI write stores to that slot after the
merge's read is kept beside it (pending_strobe, pending_bytes), and both are
cleared at the next merge read. The write-back is made whenever the merge
asks for it (writeback_valid). It carries the word that the merge read with
bits [14:0] replaced by E+4 and the kept AXI bytes put back, because the
macro has no write mask. It therefore changes only the bytes of bits [14:0]
that no AXI write took.

An AXI access uses the SRAM in free cycles. A read and a write with all four
strobes need one cycle each. A write with fewer strobes reads the slot in
one free cycle and writes the merged word in the next free cycle, which need
not follow at once. The word read is kept in access_register for a write
that has to wait. A write-back to the same slot that lands between the two
cycles replaces that word (absorb_writeback), so the partial write keeps E+4
in the bytes that it does not strobe. A read or a full write waits at most
two cycles for the port, and both cycles of a partial write are done within
four cycles of its start. cfg_acknowledge rises in the cycle after the
write, or with the read data, and falls after cfg_request falls. No access
starts while core_rst_n is low, so a write that lands is always
acknowledged.

Merge
-----

When entry 0 arrives, the merge recomputes the HEC of each header with its
own CRC-8 tree, compares the source port and the sequence number with the
slot's schedule entry, and registers the results with the entry. Each cell
is checked in this order, and the first failure decides what happens to
it.

=========  ==================================================  ==================
Check      Cell fails when                                     Result
=========  ==================================================  ==================
member     its plane was not read for both entries             not delivered
valid      bit [127] is clear                                  dropped silently
HEC        CRC-8 of bits [127:104] differs from bits [103:96]  HEC_ERR
source     bits [124:119] differ from schedule bits [21:16]    SOURCE_ERR
sequence   bits [118:106] differ from E[14:2]                  SEQUENCE_ERR
=========  ==================================================  ==================

E must be a multiple of four, because only bits [14:2] are compared. In a
resynchronization frame E is taken from the lowest-numbered member whose
cell passes the valid, HEC and source checks. The same is done in any later
frame for a slot whose E has not been taken since the last alignment.

The schedule keeps one bit per slot (base_taken) that is set when the
slot's E has been taken from the cells. It is read with the entry and sent
to the merge as schedule_resync, and it is written at every check in this
mode (writeback_resync), set when a base was found and cleared when none
was. The first frame after an alignment checks every slot this way, so the
bits need no clear of their own and no reset. The bits and their output
register cost 257 flops and about 1,150 gates (a 256-to-1 read multiplexer,
the write decoder and 256 enables), and the pending AXI bytes of the
schedule 36 flops and about 80 gates. In a generic synthesis of
eab_schedule alone (ASAP7 RVT, TT), outside the project flow, the module
grows from 456 cells, 86 flops and 58.1 um2 to 2,027 cells, 378 flops and
264.5 um2.

=========================  ====================================  ===================================
Frame                      Slot group                            Written back
=========================  ====================================  ===================================
normal                     at least one member cell valid        read word, bits [14:0] = E + 4
normal                     all idle                              nothing
resynchronization frame,   a cell passes valid, HEC and source   read word, bits [14:0] = base + 4
or slot without E since
the alignment
resynchronization frame,   no such cell                          nothing
or slot without E since
the alignment
=========================  ====================================  ===================================

In every write-back, the bytes that an AXI write stored to the slot after
the merge's read replace those of the read word (see Schedule).

Entry 0 of the next slot waits in a staging register and entry 1 in the
deskew read registers. When the last cell of the slot buffer leaves, or at
once if the buffer is empty, the whole slot moves into the slot buffer
(2,048 bits). This lets the reads run one slot ahead of the beats, which
keeps full throughput with 32 credits when a credit returns on eg_credit
within 39 cycles of its beat on eg_valid.

The merge sends the good cells of the slot buffer one beat a cycle while
credit_count is above zero, in order of sequence bits [1:0] and then plane
number. eg_valid has bit i set for words 0 to count-1, and eg_tag is the
source port.

A cell stays in the slot buffer only while its plane is eligible (the
eligible input, enable and lock). The cells of a plane that leaves are
dropped at the next edge, so a plane that is disabled while the credits are
withheld sends nothing when they return.

Egress
------

The beat is registered beside the pins on clk_merge. eg_credit is
registered beside its pin on clk_free, and the counter adds it one cycle
later. The counter restarts at 32 after a core reset, takes one credit for
each beat and never counts above 32.

Rules taken from the models
---------------------------

The RTL follows the rules of the protocol models. The table lists how it
implements those that leave a choice, and what it adds.

==========================  ===============================================================
Rule                        Implementation
==========================  ===============================================================
committed write pointer     entry_ready counts an entry written in the same cycle, because
                            the read reaches the macros two cycles later
marker record               updated at the marker write and kept until the next one
record of a non-member      dropped, and not counted, when 128 entries follow it, unless
                            the plane is read; a member overflows instead from the start
                            of release
marker writes in release    registered once (marker_seen), with the frame number read a
                            cycle after the write
records at alignment        cleared whenever alignment starts; counted marks the records
                            made at or after the candidate write
planes tried at a join      every eligible non-member that has written a marker since it
                            became eligible, not only those that still hold a record
join verdict                registered one cycle ahead of the read of entry 0
early join writes           one lead timer per plane for a write ahead of every member
frames already read         the 32 frames before the first unread frame cannot arm
E taken from the cells      one bit per slot, rewritten at every check in that mode
write-back beside AXI       strobed AXI bytes kept per pending slot and put back into the
                            write-back, which a waiting partial write takes as its word
reads in flight             dropped from the tags when their plane leaves or overflows,
                            delivered at a realignment for a larger set
cells in the merge          dropped when their plane stops being eligible (added)
merge start interval        at most once every four cycles, with write-back three cycles
                            after the read
AXI wait                    two cycles for a read or full write, both cycles of a partial
                            write within four
schedule access in reset    none starts while core_rst_n is low (added)
==========================  ===============================================================

Ports
-----

Vectors that carry one field per plane hold plane p in bit p, or in bits
[16p+15:16p] for frame numbers and [256p+255:256p] for read data. The ports
marked as added appeared after the first port list.

eab_deskew, one per plane, clocked by the plane's gated deskew clock:

==================  ===  =====  ==========================================================
Port                Dir  Width  Function
==================  ===  =====  ==========================================================
clk                 in   1      clk_deskew of the plane
rst_n               in   1      core_rst_n
hold                in   1      plane_hold of the plane, clears the buffer while high
lnk_data            in   128    lnk_data of the partition
lnk_valid           in   1      lnk_valid of the partition
lnk_marker          in   1      lnk_marker of the partition
lnk_first           in   1      lnk_first of the partition
read_strobe         in   1      read_strobe[p] of eab_release
clear               in   1      deskew_clear[p] of eab_release
member              in   1      member[p] of eab_release, counts as read (added)
marker_write        out  1      to eab_release, combinational
marker_written      out  1      to eab_release
frame_number        out  16     to eab_release
entry_ready         out  1      to eab_release, combinational
overflow_event      out  1      to eab_release and the OVERFLOW counter
read_data           out  256    to eab_merge
==================  ===  =====  ==========================================================

eab_release, clocked by clk_free:

==================  ===  =====  ==========================================================
Port                Dir  Width  Function
==================  ===  =====  ==========================================================
clk                 in   1      clk_free
rst_n               in   1      core_rst_n
plane_enable        in   4      effective plane enables
plane_locked        in   4      effective lock state
marker_write        in   4      from each eab_deskew
marker_written      in   4      from each eab_deskew
frame_number        in   64     from each eab_deskew
entry_ready         in   4      from each eab_deskew
overflow_event      in   4      from each eab_deskew
read_strobe         out  4      to each eab_deskew
deskew_clear        out  4      to each eab_deskew
schedule_read       out  1      to eab_schedule
schedule_slot       out  8      to eab_schedule
tag_valid           out  1      to eab_merge
tag_entry           out  1      to eab_merge
tag_resync          out  1      to eab_merge
tag_member          out  4      to eab_merge
merge_beats         in   3      from eab_merge
slot_waiting        in   1      from eab_merge (added)
credit_count        in   6      from eab_egress
member              out  4      STATUS.member and each eab_deskew
running             out  1      STATUS.running
aligning            out  1      STATUS.aligning
read_pending        out  1      a read is in flight, for the merge gate enable
==================  ===  =====  ==========================================================

eab_schedule, clocked by clk_free:

==================  ===  =====  ==========================================================
Port                Dir  Width  Function
==================  ===  =====  ==========================================================
clk                 in   1      clk_free
rst_n               in   1      core_rst_n
schedule_read       in   1      from eab_release
schedule_slot       in   8      from eab_release
writeback_valid     in   1      from eab_merge
writeback_data      in   32     from eab_merge
writeback_resync    in   1      from eab_merge, the check sought E in the cells (added)
schedule_data       out  32     to eab_merge
schedule_resync     out  1      to eab_merge, E not taken since the alignment (added)
cfg_request         in   1      from eab_regs, held until acknowledged
cfg_write           in   1      from eab_regs
cfg_slot            in   8      from eab_regs
cfg_write_data      in   32     from eab_regs
cfg_write_strobe    in   4      from eab_regs
cfg_acknowledge     out  1      to eab_regs, held until cfg_request falls
cfg_read_data       out  32     to eab_regs, valid with cfg_acknowledge
==================  ===  =====  ==========================================================

eab_merge, clocked by clk_merge:

====================  ===  =====  ==========================================================
Port                  Dir  Width  Function
====================  ===  =====  ==========================================================
clk                   in   1      clk_merge
rst_n                 in   1      core_rst_n
read_data             in   1024   read_data of the four eab_deskew
eligible              in   4      plane_enable and plane_locked, per plane (added)
tag_valid             in   1      from eab_release
tag_entry             in   1      from eab_release
tag_resync            in   1      from eab_release
tag_member            in   4      from eab_release
schedule_data         in   32     from eab_schedule
schedule_resync       in   1      from eab_schedule (added)
writeback_valid       out  1      to eab_schedule
writeback_data        out  32     to eab_schedule
writeback_resync      out  1      to eab_schedule (added)
credit_count          in   6      from eab_egress
beat_valid            out  1      to eab_egress
beat_data             out  512    to eab_egress
beat_words            out  4      to eab_egress
beat_tag              out  6      to eab_egress
merge_beats           out  3      to eab_release
slot_waiting          out  1      to eab_release (added)
merge_busy            out  1      for the merge gate enable
hec_error_event       out  4      to the HEC_ERR counters
source_error_event    out  4      to the SOURCE_ERR counters
sequence_error_event  out  4      to the SEQUENCE_ERR counters
====================  ===  =====  ==========================================================

eab_egress:

==================  ===  =====  ==========================================================
Port                Dir  Width  Function
==================  ===  =====  ==========================================================
clk_free            in   1      clk_free, for the credit counter and the credit register
clk_merge           in   1      clk_merge, for the output registers
rst_n               in   1      core_rst_n
beat_valid          in   1      from eab_merge
beat_data           in   512    from eab_merge
beat_words          in   4      from eab_merge
beat_tag            in   6      from eab_merge
eg_data             out  512    top-level port
eg_valid            out  4      top-level port
eg_tag              out  6      top-level port
eg_credit           in   1      top-level port
credit_count        out  6      to eab_merge, eab_release and CREDITS
==================  ===  =====  ==========================================================

The merge gate must be open in every cycle that follows a cycle with
read_pending or merge_busy high, so register their OR once beside the gate
as for the other enables. A merge clock that stops while eg_valid is high
repeats the beat.
