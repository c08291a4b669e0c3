.. ===========================================================================
.. design_review.rst : design review findings of Biscuit-MCR
.. ===========================================================================

=============================
Biscuit-MCR design review
=============================

1 Method
========

The design plan was reviewed against the requirements before design work, by
reviewers who had no part in it. They worked concrete cases through the plan
and recomputed its budgets, and they report only faults shown by a failing
case. Later changes to the architecture get the same review, and each
counterexample of the protocol models becomes a bench case. The bench runs
named below belong to the self-checking top-level testbench. Its AXI4
protocol checks, and the check that every row segment of a picture is written
exactly once, are active in every run.

2 First review
==============

The first review found the faults below in the architecture plan. Severity
is high where a picture is wrong or the block hangs, and medium where a
target is missed.

===== ======== ============================================ ============================================ ===========================
No.   Severity Failing case                                 Fix                                          Cover
===== ======== ============================================ ============================================ ===========================
DR-1  High     A coded bidirectional macroblock added the   The first pass writes the bare forward       bidir (residuals of +-255,
               residual before averaging. Forward 100,      prediction. The second pass averages, adds   clipping at both ends)
               backward 200 and residual +60 gave 178       the residual and clips in stage T.
               instead of 210.
DR-2  High     16 slots of 32 x 16, 4-beat bursts and four  32 slots of 32 x 8, single tile-row bursts,  workload, make model
               reads outstanding needed 334 to 412 cycles   eight reads outstanding, windows resolved
               of read bus a macroblock on the workload     one unit ahead, and a whole CIF picture as
               mix, and the planned two-row bench hid it.   the workload.
DR-3  High     A bank conflict froze the lanes but not the  Superseded by the hit path without stalls    warp
               pipelines beside them, so a warped group     (HP rows below). Every stage carries a
               was lost or doubled and the residuals        valid bit and a group takes one beat a
               slipped by four samples.                     word.
DR-4  High     Clamping both tap rows at the bottom edge    Each tap is clamped before its bank is       edges
               put them in one row parity, and the bottom   chosen, and every tap can take its byte
               taps read stale bank words (QCIF bottom      from any bank word.
               row, vector (0, +0.5)), likewise at every
               edge and corner.
DR-5  High     Each reset also reset the other domain. A    Neither reset resets the other domain. The   reset_mem, reset_core,
               core reset dropped AXI valid signals         core recovers from a memory reset, and a     reset_both, reset_sweep
               mid-handshake and let stale beats mark       core reset waits for the memory side to
               tiles valid. A memory reset lost a residual  drain.
               credit and hung the residual port.
DR-6  Medium   A tile-row burst on 176-byte rows (CIF       Bases and strides are multiples of 64        errors (bad base and
               chroma, QCIF luma) crossed 4 KiB, 2 to 5     bytes, and other values are refused with     stride), AXI assertion in
               times in every such plane.                   errors 3 and 4.                              every run
DR-7  Medium   With seven chains on ``clk_core`` and one    Chains are shared between the clocks in      CI floorplan and scan
               on ``clk_mem``, the memory-clock chain was   proportion to their flops and balanced       check, scan shift
               three times longer than the others.          within 10% in each clock.                    simulation
DR-8  Medium   The tier-2 opening of 51 to 68 um carried    Command front end in channel A, stage T and  Congestion map of the first
               about 195 nets, 69 to 92% of its vertical    both buffers in the middle band, one named   placed run under runs/
               tracks, and vanished at L = 3.               opening of at least 40 um for about 90
                                                            nets.
DR-9  Medium   The outline was sized from synthesized       Utilization is counted on the routed layout  Utilization script on the
               area. Clock, hold and tie cells add 3.4 to   and the outline is set from a trial run      routed base (51%) and final
               5.4%, so the base landed at 53 to 54%.       through clock tree and hold repair.          revision (about 55%)
===== ======== ============================================ ============================================ ===========================

3 Hit path without stalls
=========================

The hit path was changed so that only F and the units before it stop. The
failing cases constructed against the change are listed below, with the rule
that answers each.

===== ======== ============================================ ============================================ ===========================
No.   Severity Failing case                                 Fix or reason for none                       Cover
===== ======== ============================================ ============================================ ===========================
HP-1  High     A warped group needs three words of one      None needed. Each beat carries a capture     warp
               bank. If X2 kept only the last beat's bytes, mask, X2 keeps every tap whose bit is set,
               taps served by earlier beats would be lost.  and only the last beat makes a valid group.
HP-2  High     A fill beat takes a bank in the cycle of a   None needed. The fill has priority, the      workload, warp, make model
               group's last read, or in the cycle that F    group takes one more beat, and a tile is
               takes a unit whose last tile has just been   valid only when the bank write is at most
               accepted.                                    one cycle away.
HP-3  High     F issues a coded group while the residual    F completes a coded group only when at least backpressure
               queue holds no group for it, and T pops an   f_count residuals are queued and not yet
               empty queue, since T cannot wait.            claimed by the groups between F and T, and
                                                            the queue holds only words of a half that
                                                            was written in full.
HP-4  High     In a second pass the first-pass read at V    A write always takes port A, and the         bidir
               meets the write at W on port A.              first-pass stream reads only in cycles
                                                            without a write and below the count of
                                                            first-pass words written. At six lanes no
                                                            group follows one that writes two words.
HP-5  Medium   The fixed eight-cycle latency must hold      None needed. No stage below F stalls, so the backpressure
               for the credit return under write            latency is always eight cycles, and a
               back-pressure.                               macroblock starts only when its buffer half
                                                            is free.
===== ======== ============================================ ============================================ ===========================

4 Second review
===============

A second review of the plan found the cases below.

===== ======== ============================================ ============================================ ===========================
No.   Severity Failing case                                 Fix or reason for none                       Cover
===== ======== ============================================ ============================================ ===========================
SR-1  High     An 8-beat fill across two tiles at an odd    Fixed. Fills are single tile rows of four    AXI assertion in every run
               tile column crossed a 4 KiB boundary.        beats at 32-byte aligned addresses.
SR-2  High     In a tilted warp the merge of a group        Fixed. One beat is issued for each word,     warp
               served in several beats lost pixels.         for any number of words.
SR-3  Medium   A reduced macroblock needed more tiles than  Bounded. Units of eight rows and the 2:1     warp, errors (reduction
               the cache has slots.                         limit give at most 12 tiles a window, and    beyond 2:1)
                                                            larger reductions are refused with error 5.
                                                            Ratios beyond 2:1 remain open.
SR-4  High     After a reset of one domain, the other side  Fixed. Each FIFO side closes on a            reset_mem, reset_core,
               of a FIFO read stale entries.                synchronized indication of the other reset,  reset_sweep
                                                            and the pointer passes two more flops.
SR-5  Medium   A configuration packet took effect in the    Fixed. Configuration waits until the         pictures
               middle of a picture.                         picture has ended.
SR-6  High     After a memory reset the lost write          Fixed. Unanswered bursts are counted lost    reset_mem
               responses never arrived and the picture      and retired.
               never ended.
===== ======== ============================================ ============================================ ===========================

5 Protocol model counterexamples
================================

The models of the tag and fill protocol gave the counterexamples below,
each from a variant of a rule that the design plan now fixes. The last
column names the bench runs that exercise the situation.

===== ======== ============================================ ============================================ ===========================
No.   Severity Failing case                                 Fix                                          Run
===== ======== ============================================ ============================================ ===========================
PM-1  High     A core reset of minimum length while a fill  The drain flag is held until the memory side reset_core, reset_sweep
               read is outstanding. The drain stops when    has seen the reset end and nothing is
               the memory side sees the reset end, and a    outstanding.
               beat reaches the restarted core for a slot
               that is not pending.
PM-2  High     A core reset asserted during a memory reset  The drained level is high while the memory   reset_both (the release
               and released first is never seen by the      domain is in reset.                          order is not forced)
               memory side, and a drained level that needs
               it never rises, so the core stays in reset.
PM-3  High     A write response returns during a core reset Responses taken in a drain are not counted,  reset_core, reset_sweep
               and is counted after it, with no write       and the count is reset on both sides.
               outstanding.
PM-4  High     A window's first tile hits in the slot at    Each slot is pinned in the cycle that its    workload, warp (seen only
               the victim pointer and its second tile       tile is looked up.                           in the output)
               misses. With pins written at the end, the
               miss evicts the hit and the lanes read
               another tile.
PM-5  High     Three slots for windows of two tiles. The    At least two largest windows of slots (32    warp
               second miss of a window finds no victim.     for windows of at most 12).
PM-6  High     The last beat of a tile is accepted and F    The bank writes within one cycle, and a fill workload (the timing of the
               takes the unit the next cycle. With the bank write holds a lane read of its bank.         take is not forced)
               write two cycles late, or no hold, the lane
               reads the word before it is written.
PM-7  High     A memory reset while a window is resolving.  Pending slots become invalid and the window  reset_mem, reset_sweep
               A window that keeps its slots names invalid  is resolved again from its first tile.
               slots and is never taken.
PM-8  High     A picture starts before the previous         A picture starts only after every write      pictures
               picture's write response, and a fill reads   response of the previous one.
               the reference before its write lands.
PM-9  High     Tags kept across a picture start. A hit      Tags are invalidated at picture start.       pictures
               returns the tile of the picture before.
===== ======== ============================================ ============================================ ===========================

6 Parts and lane groups
=======================

The split of work units into parts, the groups of three to six lanes with
their sample queues, and the new nets of the tier-2 opening were reviewed in
the same way, at three lanes unless a row says otherwise. Section numbers in
the rows are those of the design specification unless the interface
specification is named. The split was worked on luma unit 0 of macroblock
(1, 1) of a CIF picture with wx0 = 63488, wy0 = 29696, wxx = 16384,
wxy = 4096, wyx = 8192 and wyy = 24576. Its window is 4 x 11 tiles. Rows 1
to 3 run as row parts of 2 x 5 tiles, and the other rows as 30 group parts
of one to four tiles. Severity is graded as in the first review, and the
faults found are listed below.

===== ======== ============================================ ============================================ ===========================
No.   Severity Failing case                                 Fix or reason for none                       Cover
===== ======== ============================================ ============================================ ===========================
RA-1  High     A coded predicted macroblock whose residual  Wording. The RTL reads a half only while it  backpressure (residual
               words start 200 cycles after its tiles are   is full, from the acceptance of its word 127 words late and with gaps),
               valid. The reader of Section 3.4 waits only  until its last word is read, so every read   reset_core
               for queue room, so it reads words 0 to 11 of follows the write of its word and no count
               half 0 before they are written, F issues     is needed. Section 2.3 and Section 3.4 now
               groups with those values, and the half is    state this, and Section 9 of the interface
               released with res_credit before the block    specification says that a coded macroblock
               has sent it. The condition that a coded unit waits for all 128 words.
               waits for its residual half was dropped from
               Section 2.3.
RA-2  High     Row 0 of the unit above, with every tile     Wording. In the RTL, S and F move only in a  resample (split rows whose
               valid. Part 0:3 (window 2 x 2 at tile        cycle in which F does not stall, a part is   groups take several beats)
               (2, 16)) needs three words of one bank and   taken as its first group enters F, and F
               stays in F for three beats. Section 2.3      loads the slot table with that group and
               takes the one-group part 3:3 (window 1 x 2   keeps it for all of its beats, so 3:3 waits
               at tile (3, 17)) in its first cycle in S,    until 0:3 has issued its last beat. Section
               which falls in those beats, although it also 2.3 now states this. A variant of the RTL
               says that a take is the entry of the first   that moves the next part into S, and its
               group into F. Beats 2 and 3 of 0:3 then find slot table into F, while F stalls fails the
               their slots in the table of 3:3 (entry 0 is  resample run.
               tile (3, 17), not (2, 16)), and the pins of
               0:3 are already released.
RA-3  Medium   No committed case splits a unit, because     The resample case adds pictures that split   warp (case resample, the
               Section 12.4 keeps every window within 3 x 4 units: a 4:1 reduction, the largest          pictures that split)
               tiles. The resample and warp runs therefore  reductions and shears along each axis, a
               pass with the split removed, and no run can  first unit of 60 tiles with rows split into
               fail on RA-2 or RA-6.                        groups, every term at its largest, and a
                                                            strip whose chroma rows split into groups.
RA-4  Low      A bidirectional macroblock at four to six    Figures corrected, and the first-pass queue  bidir (cycle count of the
               lanes. The first pass writes port A in every stays at eight words. At three lanes, the    second pass at each lane
               cycle, so the first-pass stream starts       built count, the second pass takes its 192   count), workload
               empty. With eight words, three cycles from a cycles. At four lanes it was measured at 206
               read to the count and seven from F to W,     cycles and at five and six at 217, and
               port A carries eight reads and eight writes  Sections 3.4, 7.1 and 7.3 give these figures
               every 18 cycles, and the second pass takes   (bidirectional 326 and 337 cycles). Port A
               216 cycles (228 at five and six lanes), not  gives a write priority at every lane count,
               192. At three lanes the first pass leaves 48 which keeps the guarantee of HP-4.
               cycles free, the stream reads eight words
               ahead, and the pass takes 192 cycles as
               planned.
RA-5  Low      LANES = 5 with wxx = wyx = 32767. The group  Wording. Section 4.2 of the interface        errors (five and six lanes,
               window is 3 x 6 tiles and the packet is      specification now defines the window of a    terms on both sides of each
               refused, but the taps of any group touch at  group as the rectangle of tiles that bounds  bound)
               most 10 tiles. The interface specification   its taps, columns times rows, which is what
               (Section 4.2) refuses a packet exactly when  the slot table holds, and refuses a packet
               a group touches more than 12 tiles, so a     when that window can exceed 12 tiles.
               testbench written from it expects
               acceptance. The bounds of its table are
               exact for the bounding window, on both sides
               of each bound and with either sign.
RA-6  Low      A memory reset while part 3:3 of row 0 waits Wording. Section 9.2 now says that every     make reset-split and make
               for fills and part 0:3 runs. Section 9.2     queued part keeps its descriptor and window  final-reset-split (run
               still resolves the unit in the window table  and is looked up again from its own first    reset_split, seven memory
               again from its first tile, which for a split tile, that no unit is split again, and that  resets of minimum length in
               unit means splitting it again and running    the running part goes on with its valid      split units of case
               0:3 twice, while Section 4.2 resolves only   slots, as the RTL does.                      resample, three of them
               the queued parts.                                                                         with part 0:3 of row 0
                                                                                                         running and 3:3 waiting for
                                                                                                         fills). The run is outside
                                                                                                         the sign-off bench because
                                                                                                         it reads the tag unit's
                                                                                                         internal part handshake to
                                                                                                         time each reset, which the
                                                                                                         sign-off bench may not do.
RA-7  Low      The writer's copy of the output bases and    Wording. In the RTL the copy is a register   reset_mem (bursts after the
               strides is loaded only in the 14 cycles      of the core domain ahead of the output FIFO, reset land inside the
               after pic_start (Section 3.5), but           only the core reset clears it, and the burst picture's planes)
               mcr_writer has both clocks and the plan      descriptors carry whole addresses. Section
               gives neither the domain nor the reset of    3.5 now says so.
               the copy. Held on the memory side, it is
               cleared by a memory reset in mid-picture,
               and the remaining bursts of the damaged
               picture go to base zero.
RA-8  Low      Section 1 of the design specification gives  Both documents give three as the built       workload
               four lanes, and the interface specification  count, and Section 3.5 gives the nets of the (bench_cycles_per_mb at the
               builds four unless the build says otherwise, opening at three lanes (about 140).          built count)
               while three is the chosen count. Section 3.5
               estimates the nets of the opening at four
               lanes, so neither document states the block
               that is built.
===== ======== ============================================ ============================================ ===========================

7 Final revision
================

The strong filter of the final revision (interface specification, Section
6.2, and design plan, Section 14) was reviewed in the same way. The cases
below were found, and none of them makes a picture wrong.

===== ======== ============================================ ============================================ ===========================
No.   Severity Failing case                                 Fix                                          Cover
===== ======== ============================================ ============================================ ===========================
SF-1  Medium   The strong filter puts about 61,000 um2 into Fixed. The floorplan check takes the targets Floorplan check of the
               channel B (1,849.92 x 173.88 um), 19 points  of the revision being built (--revision      final revision
               of its area. Channel B then lands near 51%   final: utilization 55%, channel B 51%, and   (make final-checks), seen
               placed, and the floorplan check, which holds the strong filter's registers inside channel to fail on the base layout
               it to the base's 35% within 6 points, fails  B).
               on every landing of the final revision. The
               31% quoted for the base is the placed figure
               (31.7%). Routed it is 34.9%, so the final
               revision lands near 54% routed.
SF-2  Low      The line 100, 110, 100, 110, 120, 130, 120,  Fixed. Section 14.2 states that a line that  strong (activity and step
               130 at Q = 9 has a = 60, not below T = 12,   fails the check takes its normal result from outcomes on horizontal
               and must become 100, 110, 100, 111, 119,     a normal line unit fed with p1, p0, q0 and   lines)
               130, 120, 130 by the filter of Section 6.1.  q1 in the same cycle, the vertical unit for
               In the top group the strong line unit works  vertical lines and the first horizontal unit
               alone, one column a cycle, and the unit of   in a strong group.
               Section 14.4 has no path for that filter.
SF-3  Low      A chroma strong edge at chroma x = 8 takes   Fixed. Sections 5.2 and 14.2 give the column strong (chroma vertical
               p3 to p0 from columns 4 to 7 of the left     store as luma columns 12 to 15 in words 96   lines)
               macroblock, but Section 14.2 stores          to 111 and chroma columns 4 to 7 in words
               columns 12 to 15 in every plane. Only with   112 to 127, one word a row.
               columns 4 to 7 in chroma do 16 luma and 16
               chroma rows fill exactly words 96 to 127.
SF-4  Low      Section 14.3 counts 4 x 2 = 8 luma           Fixed. Sections 5.3, 8 and 14.2 state that   strong on the base (case
               line-buffer reads a macroblock in the base,  the base reads all four rows back and        strong_base)
               and Section 5.2 writes all four held rows    changes the last two, and the strong filter
               out, but Section 5.3 and the table of        changes the last three.
               Section 14.2 say that the base reads two
               rows.
SF-5  Low      The interface specification (Section 6.2)    Fixed. Section 6.2 states that the chroma    strong on the final (cases
               says that each chroma strong line reads its  line at x = 8 reads samples 4 to 11 and the  strong and strong_edges,
               whole 8-sample block on both sides. The line line at x = 16 samples 12 to 19, so they     chroma vertical lines)
               at chroma x = 8 reads x = 4 to 11, half of   meet exactly.
               each block, and the line at x = 16 reads
               12 to 19.
SF-6  Low      Bit 15 of the PICTURE packet, next to        Fixed. Section 4.2 lists bit 15 as reserved, strong (a PICTURE packet
               strong, belongs to no field and is not       and reserved bits are ignored. The second    with bit 15 set)
               reserved, so a packet with it set has no     PICTURE packet of case strong sets it.
               stated outcome.
SF-7  Low      The goal of 400 cycles a macroblock is       Fixed. Case workload_strong sends the stream workload on the final (case
               measured only with strong clear. With strong of case workload with strong set for the     workload_strong)
               set an intra macroblock needs 244 filter     final revision, and Section 14.3 holds its
               cycles against 152 in the lanes, and no run  figure to 400 cycles.
               measures a picture in the mode for which the
               final revision is built.
===== ======== ============================================ ============================================ ===========================

8 Strong group in the four-row window
=====================================

The changed schedule of the design specification, Section 14.2, in which
the strong top group keeps the base's four-row window and reads rows -4 to
-1 from the line buffer into a hold register, was reviewed in the same way.
Six cases were worked through the schedule and the RTL, and none of them
makes a picture wrong or hangs the block. They are listed first, with the
rule that answers each, and the faults found in the specification and its
checks follow. Severity is graded as in the first review.

Several rows are covered by the own check ``make final-strong-check``. It
compiles the final revision's bench with a probe of its own, which reads
inside the deblocker and so stays outside the sign-off bench. It runs the
backpressure, reset_core, reset_both and reset_mem tests on case
strong_wide in place of case small, reset_sweep on case strong_qcif, the
strong and backpressure tests with 36 core resets inside strong groups
each, and the workload test on case strong_intra, an all-intra CIF picture
with strong set. In every cycle the probe asserts that no fill read of the
line buffer falls in the cycle of a group or drain access, that the
registered read word holds while a held beat 1 waits for the writer, and
that no vertical word is in flight while the strong line unit takes or
returns a group column.

===== ======== ============================================ ============================================ ===========================
No.   Severity Failing case                                 Fix or reason for none                       Cover
===== ======== ============================================ ============================================ ===========================
SW-1  High     A strong intra macroblock in the first       None needed. The fill and the drain start a  strong with +revision=final
               macroblock row. Its top edge is the picture  macroblock of the first row at row 0, and a  (case strong_edges, intra
               border, and a group there would read rows -4 top edge is strong only below another        ring on the border), make
               to -1 from line-buffer words left by the     macroblock row, so no group starts.          final-strong-check
               picture before.
SW-2  High     An intra macroblock below a predicted one    None needed. Either intra bit makes the edge strong with +revision=final
               and the reverse, also in pictures one        strong. The flag of a column is written as   (case strong_edges), make
               macroblock wide. The edge is strong in both, the drain of a macroblock starts, which is   final-strong-check
               and in a one-column picture the intra flag   during its own fill, so the fill of the      (pictures of 2 x 5 and
               of the column is written by the macroblock   macroblock below reads the new flag.         1 x 6)
               just above.
SW-3  High     A picture 512 samples wide fills both        None needed. Each column has its own eight   make final-strong-check
               line-buffer macros. The group's reads and    LB0 words and four LB1 words a chroma plane, (case strong_wide, 32 x 3
               write-back and the write of rows 12 to 15    addressed by column, row and beat, and a     macroblocks)
               then reach the words of column 31, the last  group reads and writes only the words of its
               of each macro.                               own column.
SW-4  High     The chroma top groups. A chroma row is one   None needed. A chroma group starts at half 0 strong with +revision=final
               line-buffer word, so the group runs one half and ends after step 15, and the chroma drain (cases strong and
               of 16 steps with no write-back, and the      takes every held row from the hold register  strong_edges, chroma
               drain takes rows -4 to -1 whole from the     without reading the line buffer.             horizontal lines), make
               hold register.                                                                            final-strong-check
SW-5  High     The fill of the next macroblock reads rows   None needed. The fill waits at row 4 of the  make final-strong-check (no
               -4 to -1 for a normal top edge while a       group's plane for slot 0, and the fill of    fill read closer than 46
               strong group reads or writes back, or while  the next macroblock starts only when Cr row  cycles to a group or drain
               the drain reads beat 1 of a held luma row    7 has slot 3, after the held Cr rows have    access)
               again.                                       gone out (see SW-11).
SW-6  High     A core reset inside a group: in its          None needed. The reset clears the group, the make final-strong-check (72
               line-buffer reads, its filtering, the        hold register, the drain and the intra       core resets in luma, Cb and
               write-back of luma rows -3 to -1, or the     flags, and the restarted stream writes every Cr groups, 0 to 56 cycles
               drain of the held rows with a held beat 1    line-buffer word before it reads it, so a    after the start)
               waiting for the writer.                      word left half written back is not read.
SW-7  Medium   An all-intra CIF picture with deblock and    Fixed. Section 14.3 gives the phases of a    workload with
               strong set, in the traffic of the workload   strong macroblock as counted and as          +revision=final (333), make
               run, takes 342 cycles a macroblock (347.8    measured, the all-intra figure of 342, the   final-strong-check
               below the first row), not the 268 of Section workload figure of 333, the margin of about  (workload test on case
               14.3. After each strong group the fill waits 52, and the runs that the filter limits,     strong_intra, 342)
               at row 4 until rows -4 to 0 have gone        those that the lanes finish in fewer than
               through the writer, at 4 cycles a luma       about 345 cycles.
               segment and 3 a chroma one, and a held luma
               row takes 3 cycles even with a writer that
               is always ready. The margin is about 52, not
               132, and the filter limits the base
               workload, which goes from 310 to 333.
SW-8  Low      Section 14.2 says that without a strong top  Fixed. Section 14.2 gives the base's cycles  none, listed
               edge port B follows the base schedule and    only for pictures with strong clear, and the
               the filter's cycles are the base's. In a     32 cycles for every macroblock of a picture
               picture with strong set the column store is  with strong set.
               read and written in every row, so every
               macroblock takes 7 luma and 5 chroma steps a
               row, 32 cycles more than the base.
SW-9  Low      Section 14.3 quotes 305 cycles a macroblock  Fixed. Section 14.3 quotes 310 and names the none, listed
               on the base workload, where Section 7.3      runs workload and strong with
               gives 310 at the three lanes built, and it   +revision=final and the cases that they run.
               names the cases workload_strong and
               strong_edges as runs.
SW-10 Low      The reset and back-pressure runs use case    Covered outside the sign-off bench, which is make final-strong-check
               small, which has strong clear, so none of    locked. The own check runs these tests on
               them reaches a strong group, and no bench    case strong_wide in place of case small and
               case has strong top edges in a picture 32    resets the core inside strong groups. The
               macroblocks wide.                            reset_sweep run takes case strong_qcif,
                                                            because it counts on a case of one picture,
                                                            as small is.
SW-11 Low      The line-buffer address select gives the     Asserted. The probe of the own check fails   make final-strong-check
               group and the drain priority and does not    on a fill read in the cycle of a group or    (every cycle of its eight
               stall the fill, so only the order of SW-5    drain access, and on a change of the         runs)
               keeps a fill read from being lost, and no    registered read word while a held beat 1
               check holds that order.                      waits. Section 14.2 states that the order is
                                                            relied on.
===== ======== ============================================ ============================================ ===========================

9 ECO 1
=======

The first late change to the final revision, in which a picture is also
marked damaged for a write or read response that is not OKAY (interface
specification, Section 8), was reviewed against the requirements and the
changed specification by a reviewer with no part in it. The seven cases of
the change were worked cycle by cycle through the specification and the
patched RTL, and each was also simulated. No fault was found in the RTL
change. The faults were in the ECO's bench and make targets and in the
specification, and are listed first. The cases follow with the rule that
answers each. Severity is graded as in the first review.

====== ======== ============================================ ============================================ ===========================
No.    Severity Failing case                                 Fix or reason for none                       Cover
====== ======== ============================================ ============================================ ===========================
ECO-1  High     The ECO level had no bench of its own. The   Fixed. The bench patch of the ECO accepts    the 12 runs with
                locked bench stops on an unknown revision    +revision=eco1 and, at every picture end,    +revision=eco1; make
                eco1, and its damage check fails a correct   demands the mark exactly when bursts were    eco1-bench-unpatched
                ECO on a picture whose only failed response  lost or a read beat or write response of the
                is a read.                                   picture was not OKAY, drained responses
                                                             aside.
ECO-2  Medium   make eco1-sim took its run list before the   Fixed. The list is expanded where it is      make eco1-sim (12 runs);
                list function was defined, so it simulated   used, and the simulation target fails when   make sim BENCH_RUNS= fails
                no run and passed with 0 passed, 0 failed.   it names no run.
ECO-3  Medium   A read beat answered SLVERR at the port 2.6  Fixed. Section 7.3 gives the window (3       not run: the bench fails a
                cycles of clk_mem before rst_mem_n fell      cycles of clk_mem, then 7 of clk_core) in    memory reset placed within
                never reached the core: no error 6 and no    which a response accepted before the reset   400 ns of a failed
                mark, while Section 7.3 said that a transfer is lost with the crossing, and its outcome:  response, so no run judges
                lost in the reset is never answered. A port- a lost write, or a fill requested again with the window
                level bench cannot tell the outcome.         no error and no mark.
ECO-4  Low      Base and final: error 7 of a picture's last  Fixed. Section 8 gives the order of the      not run: RTL trace only
                write response is reported one cycle before  error reports and the delay that command
                sts_pic_done, and after it when command      errors add, and the integration notes,
                errors of dropped packets meet it, while the Section 10, say that the top must allow for
                integration notes tell the top of those      it.
                revisions to judge pictures by the errors.
ECO-5  High     A failed write response on the last write    None needed. The mark takes the pulse of     pictures with
                burst of a picture, the one that brings the  that cycle with the flag, so the response    +revision=eco1 (case
                outstanding count to zero. Completion and    marks the picture that it completes.         last_write)
                its error pulse fall in the same cycle.
ECO-6  High     A failed read beat on the last fill of a     None needed. A macroblock is taken only when pictures with
                picture.                                     every tile of its window is valid, and the   +revision=eco1 (case
                                                             next picture waits for completion, so no     last_fill)
                                                             fill is outstanding at the end and the beat
                                                             is taken inside the picture.
ECO-7  High     A failed response in the first cycle after   None needed. After a core reset the drain    reset_core, reset_mem,
                each reset ends: core reset, memory reset,   outlasts the reset and drops it. After a     reset_both and reset_sweep
                both.                                        memory reset nothing is outstanding, since   with +revision=eco1
                                                             the fabric is reset with the block, so the
                                                             first response comes after a new request.
ECO-8  High     Failed responses taken and dropped in a core None needed. The memory side drops them and  reset_core with
                reset's drain, with the next picture clean.  the FIFOs between the domains are cleared,   +revision=eco1 (case drain:
                                                             so none reaches the core, and the flag is    28 read beats, 1 write
                                                             cleared by the reset.                        response)
ECO-9  Medium   A failed write and a memory reset in one     None needed. Both mark the picture, error 8  reset_mem with
                picture.                                     is reported once for each reset that lost    +revision=eco1 (case
                                                             writes and error 7 for each failed response  write_and_reset)
                                                             taken, except that a response that meets a
                                                             waiting error 7 is reported with it (row
                                                             ECO2-1).
ECO-10 Medium   Two pictures in a row, the first hit and the None needed. The flag is cleared in the      pictures with
                second clean.                                completion cycle, and nothing can set it     +revision=eco1 (case
                                                             between pictures.                            hit_then_clean)
ECO-11 Medium   A tile filled with an error and read again   None needed. Error 6 is reported once for    pictures (case tile_reuse)
                by later macroblocks of the same picture.    each failed beat, not for each use, except   and errors with
                                                             that a beat that meets a waiting error 6 is  +revision=eco1
                                                             reported with it (row ECO2-1). The picture
                                                             is marked once. The tags are invalidated at
                                                             the next picture start.
====== ======== ============================================ ============================================ ===========================

10 ECO 2
========

ECO 2 drops a BASE packet whose picture or plane select is 3 with error 10,
where the earlier revisions ignore it without an error (interface
specification, Sections 4.2 and 8). The change adds one term to the command
decode, below the alignment check, and leaves the base write enable, the
status unit and every other code as they are in ECO 1. It was reviewed in the
same way as ECO 1, against the changed specification and the patched RTL.
The 12 bench runs pass with +revision=eco2 (make eco2-sim), and the seven
runs that hold select-3 packets fail on ECO 1's RTL at the error 10 check
(make eco2-bench-unpatched).

Eight cases were worked cycle by cycle through the specification and the
RTL and were also simulated, and none of them fails on the RTL change. The
faults found lie in the status unit, which every revision shares, and in the
bench, the specification and CI. They are listed first, and the cases follow
with the rule that answers each. The RTL of every revision is frozen, so the
two faults of the block (ECO2-1 and ECO2-3) are answered in the
specification. Edge n is the rising edge of clk_core at which a packet is
taken. Severity is graded as in the first review.

======= ======== ============================================ ============================================ ===========================
No.     Severity Failing case                                 Fix or reason for none                       Cover
======= ======== ============================================ ============================================ ===========================
ECO2-1  Medium   A failed read beat reaches the status unit   Fixed in the specification. The RTL is       not covered. No run of the
                 in the cycle of a command error, here error  frozen and stays as it is in every revision. bench of any revision has
                 1 of an unknown-opcode packet sent while a   Section 8 of the interface specification     two memory errors of one
                 picture is in progress, and a second failed  states that an error 6, 7 or 8 that arrives  code in consecutive cycles
                 beat comes in the next cycle. The first beat while one of its code waits is merged with   at the status unit, so no
                 waits in its pending bit behind the command  it and reported once, so the number of       error waits when another of
                 error, the second sets the same bit, and the reports is a lower bound of the failed       its code arrives, and the
                 port shows codes 1 and 6, one error 6 short. responses. sts_pic_damaged and               bench demands one error 6
                 A failed write response and a failed read    sts_lost_bursts are not affected, because    or 7 for each failed
                 beat in one cycle, followed by a failed beat the writer and the loss counter take the     response.
                 in the next cycle, lose an error 6 in the    events before the status unit's pending
                 same way with no command error. Case errors  bits. Rows ECO-9 and ECO-11 give the
                 with 80 unknown-opcode packets before MB 50  exception.
                 and the next 40 read beats answered SLVERR
                 gives 96 pulses of code 6 for 105 failed
                 beats (65 of them the case's own), alike on
                 the base, final, ECO 1 and ECO 2 RTL.
ECO2-2  Low      The bench matches each command error to its  Fixed in the bench patch. The error of a     make eco2-sim (12 runs),
                 packet in order, but takes the pulse up to 8 packet other than an MB must come exactly 3  the same runs on the base,
                 cycles after the take, while Section 8 gives edges after its take, counted in time, and a final and ECO 1 RTL with
                 edge n + 3 exactly. A variant of the RTL     command error that no such packet owes at    their own +revision, and
                 that delays every command error by five      that edge fails, in every revision that the  make eco2-bench-unpatched.
                 cycles, to n + 8, passes all 12 runs with    bench runs. Errors 9 of MB packets are       The errors, pictures,
                 +revision=eco2.                              matched to the oldest MB that owes one.      bidir, edges, reset_mem,
                                                                                                           reset_core and reset_both
                                                                                                           runs fail on variants that
                                                                                                           delay every command error
                                                                                                           to n + 4 or n + 8, which
                                                                                                           passed all 12 runs before.
ECO2-3  Low      A BASE packet with select 3 sent between two Fixed in the specification. Section 4.4 says not covered, since the
                 MB packets of one picture (case errors,      that a configuration packet sent between two stream breaks Section 4.4
                 before MB 5). Section 4.4 says that it waits MB packets of one picture is accepted with
                 with cmd_ready low, and Section 8 that it is cmd_ready high, gets no error and closes the
                 reported at edge n + 3. The RTL takes it     port until a core reset, so the picture
                 into the input register (core cycle 143),    never ends, and Section 8 gives edge n + 3
                 where it waits for the picture to end and    for streams that keep Section 4.4. The stall
                 closes the port, so the picture's next MB    is the same in every revision, and the
                 never enters. No error 10 comes, and the     reference model refuses such a stream.
                 block stops with 0 of 1 pictures done.
ECO2-4  Low      make test runs no check of ECO 2 (make -n ci Fixed. The ci target runs make eco2-lint and make -n ci (eco2-lint, and
                 names no eco2 target), so a change after     make eco2-bench after the lint and bench     the sign-off's lock, design
                 which the RTL patch of ECO 2 no longer       checks of ECO 1.                             and bench checks of ECO 2)
                 applies, or error 10 is lost, passes CI.
ECO2-5  Medium   Picture select 3 with plane Cb and an        None needed. The decode puts the select term pictures with
                 aligned base (BASE 0x2340000000028940).      below the alignment term, so the packet      +revision=eco2 (case
                                                              leaves the input register in the cycle after select_picture, error 10 3
                                                              its take with code 10, and the write enable, cycles after the take),
                                                              which has excluded select 3 since the base,  errors (the case's own two
                                                              sets no base. The command error flop loads   packets), reset_mem
                                                              at edge n + 1 and the status flop at n + 2,
                                                              so sts_err_valid is high at edge n + 3.
ECO2-6  Medium   Plane select 3 of the forward reference      None needed. The same term decodes either    bidir and reset_core with
                 (BASE 0x21c00000000223c0), and of the        select, and no plane is written.             +revision=eco2 (case
                 backward reference after a core reset.                                                    select_plane)
ECO2-7  Medium   Both selects 3 (BASE 0x23c000000006fe00).    None needed. The packet reports one error    edges and reset_both with
                                                              10, not one for each select.                 +revision=eco2 (case
                                                                                                           select_both)
ECO2-8  Medium   Plane select 3 with a base whose bits 5:0    None needed. The alignment term is tested    edges with +revision=eco2
                 are 32 (BASE 0x20c000000006fe20), taken two  first, so the packet reports error 4 alone,  (case select_misaligned,
                 cycles after a select-3 BASE.                as in every revision (Section 4.2). Its      error 4 3 cycles after the
                                                              pulse follows the error 10 of the packet     take), model tests of all
                                                              before it by two cycles.                     three selects
ECO2-9  Medium   A select-3 BASE offered while a picture is   None needed. The port is closed from the     bidir, edges, pictures and
                 in progress, after its last MB. The picture  last MB. With pic_complete high at edge c,   reset_mem with
                 ends cleanly, with its last write response   cmd_ready and sts_pic_done are high at edge  +revision=eco2 (cases
                 failed, or with its last 4 write bursts cut  c + 1, the packet is taken at that edge, and select_waiting,
                 by a memory reset.                           error 10 is high at edge c + 4, three cycles select_after_write_error,
                                                              after sts_pic_done. Error 7 of a failed last select_after_memory_reset)
                                                              response, and error 8 of the reset, come one
                                                              cycle before sts_pic_done, so error 10
                                                              follows error 7 by four cycles.
ECO2-10 High     A BASE with picture select 3 and plane Y,    None needed. The bad packet writes no base   pictures with
                 meant for the output luma plane, before      register, so picture 1 keeps its output luma +revision=eco2 (case
                 picture 1. A good BASE for that plane comes  base (0x2edc0) and the good packet sets that select_then_good), model
                 before picture 2.                            of picture 2 (0x16ec0). A good packet taken  test of a good BASE after
                                                              at edge m writes its base at edge m + 1,     two bad ones
                                                              before the next MB can be taken at m + 2.
ECO2-11 Medium   Error 10 and a memory error (6, 7 or 8) at   Cannot occur, as Sections 8 and 10 state. A  not covered by the bench,
                 the status unit in one cycle.                configuration packet leaves the input        which cannot reach the case
                                                              register only with no picture in progress,
                                                              from the edge after pic_complete. By then no
                                                              write is counted and no fill is outstanding
                                                              (row ECO-6), so no error 6, 7 or 8 can
                                                              arise. A picture's own last errors 7 and 8
                                                              reach the status unit one cycle before
                                                              pic_complete at the latest, and the closed
                                                              port lets no command error hold them, while
                                                              the command error of a waiting packet
                                                              arrives three cycles after pic_complete. The
                                                              status unit, simulated alone with both
                                                              inputs in one cycle, reports code 10 and
                                                              then 7, or 10, 8 and 7 for two memory
                                                              errors.
ECO2-12 Medium   A select-3 BASE as the first packet after a  None needed. cmd_ready rises at the first    reset_core and reset_both
                 core reset, and after a reset of both        edge after the core leaves reset, which      with +revision=eco2 (cases
                 domains, offered 6.8 ns after rst_core_n     after a core reset waits for the drain, and  select_after_core_reset,
                 rises.                                       the packet is taken at the next edge, with   taken 76 cycles after the
                                                              error 10 three cycles later. The reset       offer, and
                                                              clears the pending memory errors and the     select_after_both_resets, 6
                                                              command error flop, and the drain drops      cycles)
                                                              every response, so nothing waits to meet it.
======= ======== ============================================ ============================================ ===========================

11 Spare cells
==============

The spare-cell level of the design plan, Section 16, and its first use by
ECO 2, Section 17, were reviewed in the same way, against the requirements,
the plan, its scripts and the routed layouts of ECO 1, the spare level and
ECO 2. The plan's figures were recomputed from the routed spare level and
hold: 66 groups of 1,441 cells, 2.91% of ECO 1's 49,576 placed cells,
19,522 um2 added, every register within 116.8 um of a group's middle (mean
61.3 um), utilization 56.2% (55.1% before) and channel B 54.4% (52.7%
before).

Six cases were worked through the plan step by step: a new flop in the
writer, a new net from the command front end to the status unit, a change
where no group stands, an antenna on a new long net, an unused spare flop in
test and reset, and the tie cells' loads. The own checks named in the table
were run on copies of the spare level's DEF, netlist and plan, and of ECO
2's patch, altered for each case and not kept. Severity is high where the
level, or a change that the plan provides for, cannot pass sign-off, the ECO
scripts or the level's own checks, medium where a change needs more than the
plan states, and low where a section or a check falls short.

The faults are listed first, and the cases without a fault follow. Places
are cell centres in um.

======= ======== ============================================ ============================================ ===========================
No.     Severity Failing case                                 Fix or reason for none                       Cover
======= ======== ============================================ ============================================ ===========================
SP-1    High     A new writer flop on spare_g47_sdfrbpq_1_0   Fixed in part. check_floorplan.py and        test_check_floorplan.py (a
                 (1733.0, 489.5), with CLK on                 scan_shift.py leave a spare flop off the     spare flop with its clock
                 clknet_leaf_24_clk_mem, D on ``_22548_`` and chains only while every pin but Q is on a    joined and on no chain
                 SCE on scan_tree_6_12557, stitched into      tie-low net; a spare flop in use is counted  fails)
                 chain 6 between u_writer.held_data[1][1] and with the other flops and must be stitched.
                 [1][11]. The chain shifts its 592 flops in   Section 16.6 now asks the ECO to stitch it;
                 592 cycles, yet check_floorplan.py with      no list of flops outside full scan is read.
                 --spare-prefix fails it (CLK on a net that
                 no tie-low cell drives) and scan_shift.py
                 fails the netlist (8327 scan flops in the
                 netlist, 8328 on the chains). Left outside
                 full scan with SCD and SCE tied, the flop
                 fails check_floorplan.py the same way and
                 check_spares.py as neither free nor wholly
                 in use. No check reads a list of flops
                 outside full scan.
SP-2    High     A late change that adds a register, such as  Open, listed (README, signoff/pending). The  own run of eco_patch.py; no
                 the writer flop of SP-1.                     ECO stages map combinational patches only; a committed test
                 scripts/eco_patch.py stops on it (registers  patch that adds a register stops in
                 in one netlist only:                         eco_patch.py with the register named, so no
                 ``u_writer.review_extra$_DFFE_PP0P_``, run   wrong layout is made. ECO 2 needs no
                 with the spare level's netlist and a copy    register.
                 with that one register added). The patch
                 synthesis has no flop among the spare types,
                 and spare_map.py maps gates only, so none of
                 the 101 spare flops can be used by the
                 stages of Section 17.2.
SP-3    High     The spare level's whole sign-off run fails   Fixed. The goal bounds the 1,340 cells that  whole sign-off runs of the
                 on its own goal. Sign-off counts 1,340 cells sign-off counts as added, and its reason     spare level (runs 31 and
                 added, where                                 names the 101 spare flops that sign-off      33)
                 signoff/mcr_final_eco1_spares.toml asks for  counts as clock-tree changes;
                 at least and at most 1,441, the plan's count check_spares.py keeps the count of 1,441.
                 with the tie cells. All other checks pass
                 except the run record, which has no row for
                 the level yet.
SP-4    Medium   Section 16.6 stitches a used spare flop by   Open, stated in Sections 16.5 and 16.6. They own scan shift on the
                 moving one SCD connection. With SCE left on  now list the three scan connections and join doctored netlist, chain 6
                 spare_g47_tie_5_lo, the flop of SP-1 takes D RESET_B and SCE only to a tree net with      failing; load counts from
                 in shift, and chain 6 never returns the      fewer than 8 loads, or to a spare buf_8 that the routed layout
                 pattern. Stitching also moves SCE to scan_en takes one load of a full net. The clock join
                 and the next flop's SCD to the new Q.        stays as planned, since 197 ungated clk_core
                 Section 16.5 joins RESET_B to the nearest    leaves and 125 clk_mem ones have a free
                 reset-tree net, but 352 of the 355 core      slot, the nearest 4.0 um from
                 reset-tree nets, 55 of the 58 memory ones    spare_g47_sdfrbpq_1_0.
                 and 1,151 of the 1,154 scan-enable nets
                 already have 8 loads, Liberty's max fanout,
                 which sign-off's fanout check holds. From
                 spare_g47_sdfrbpq_1_0 the nearest memory
                 reset net with a free load is 114.9 um away,
                 and the nearest such scan-enable net 116.8
                 um. For 94 of the 101 spare flops the
                 nearest core reset net with a free load is
                 over 100 um away.
SP-5    Medium   Section 16.2 takes a constant 0 from a tie   Fixed in scripts/spare_map.py and            own runs of spare_map.py on
                 net and a 1 from the tiehi or a tied gate.   check_spares.py. A 0 joins the nearest tie-  ECO 2's patch with constant
                 The ECO 2 patch with NOR2 ``_32_`` given B = low net with a free load, counted after the  inputs (0 and 1); no
                 1'b0 stops spare_map.py (the patch ties a    used spares' pins leave their tie nets; a 1  committed test
                 pin to 1'b0), while the unchanged patch maps joins the nearest spare tie-high cell with a
                 its 31 gates. The tiehi is no patch type,    free load; a spare in use may keep inputs on
                 and check_spares.py fails spare_g47_nor2_1_0 a tie net.
                 used as an inverter with B left on
                 spare_g47_tie_1_lo. Also 303 of the 334 tie
                 nets, every one in a dense group, already
                 have 8 loads.
SP-6    Medium   Reach is counted to a group's middle. The    Open, stated in Section 16.4, which gives    own count on the routed
                 figures hold (worst 116.8 um, mean 61.3 um   reach to the nearest cell of each type       spare level;
                 over 8,327 registers), but a group's cells   beside the reach to a group's middle;        check_spares.py holds the
                 spread up to 74.9 um from its middle         check_spares.py holds the middle only.       middle only
                 (spare_g52), where Section 16.3 allows for
                 10 um, because a cell with no site within 60
                 um may be placed up to 120 um out. The
                 nearest spare flop to u_writer.write_addr[8]
                 (1837.2, 576.5) is 135.7 um away. 36
                 registers lie over 120 um from every spare
                 flop, 21 from every buf_8 (worst 130.9 um),
                 16 from every XOR2, 5 from every MUX2 and 3
                 from every diode.
SP-7    Low      A new net from u_cmd_front.cmd_err_valid     Open, stated in Section 16.8: the lower half own track count; not routed
                 (98.6, 731.4) to u_status.sts_err_valid      of the status unit is reached from channel A
                 (43.0, 580.2), 207 um apart across CB2. Over only through the tier-2 opening, with a
                 the macro, Metal1 to Metal4 are taken by its buffer. The router's jumpers below Metal5
                 obstructions and supply pins, and TopMetal1  cleared a like run in ECO 2 (net17989, 1,003
                 by the grid, and the 10 um strip west of CB2 um of Metal3).
                 is full over the macro's height, with a wire
                 on each of its 20 Metal2 tracks and 24
                 Metal4 wires at 0.42 um. The net must pass
                 the tier-2 opening (449 Metal2 and 145
                 Metal4 tracks free across it), about 1,610
                 um, with spare_g31_buf_8_0 68.4 um from its
                 source. Its 760 um run west along the middle
                 band has an antenna ratio of about 670 on
                 the flop's D input, against 200.
SP-8    Low      A new long net whose antenna the router      Open, listed. No stage connects a spare      not covered, since ECO 2's
                 cannot clear, for example where held Metal4  diode; sign-off's antenna check fails a      route cleared the one
                 covers the load's pin. One diode per group   violation on the routed layout, and the      violation of its global
                 is enough, because one diode covers every    ECO's final stage writes the antenna report  route
                 gate on the wire that it joins, and every    for the run record.
                 register has a diode within 123.1 um. No
                 stage can use it, though. The diode is no
                 patch type, spare_map.py maps synthesized
                 gates only, eco_route.tcl runs no antenna
                 repair, and eco_final.tcl writes its antenna
                 report without failing on it.
SP-9    Low      check_spares.py on copies of the routed      Fixed. check_spares.py fails a spare with an test_check_spares.py
                 spare level fails a moved cell, a missing    input on no net.                             (floating)
                 cell, a tie cell with 9 loads, a used flop
                 with a tied input, and group spare_g47 moved
                 480 um west (reach 274.3 um). It passes
                 spare_g47_inv_2_0 with its A pin on no net,
                 counted as free.
SP-10   Medium   A change at u_deblock.slot_sample[2][0][4]   None beyond SP-6. Section 16.8 states that   own count on ECO 1's routed
                 (1074.5, 383.7) in the tier-3 opening, the   no group stands in the opening, so a gate    layout
                 register farthest from a group's middle      there costs two nets of about 100 to 130 um,
                 (116.8 um, spare_g48). The opening has       routed on Metal2 to Metal4 beside held
                 10,913 free sites, of which 2,537 are clear  wiring. Channel B, at 54.4% against 51 +- 6,
                 of held Metal1 and Metal2, with room for 608 had 53,066 open sites before the spares.
                 NAND2 and no flop. The nearest NAND2 is 94.5
                 um away, the nearest buf_8 121.1 um and the
                 nearest flop 129.0 um.
SP-11   Medium   An unused spare flop, with CLK, D, SCD, SCE  None needed. Its clock is stopped and its    make xprop-gate and the
                 and RESET_B on a tie-low net, in scan shift, reset held, so Q stays 0. The four-state     scan shift on the spare
                 in the four-state reset check and in sign-   check passes on the spare level's netlist,   level's netlist; its whole
                 off.                                         the scan shift passes with the 101 spare     sign-off run
                                                              flops off the 8 chains of 8,327 flops, and
                                                              sign-off's structure, crossings and clocks
                                                              checks pass with 8,337 clock pins, none of
                                                              them a spare's.
SP-12   Low      The tie cells' loads and wires: 303 tie nets None needed. 8 loads meet Liberty's max      sign-off fanout check; ECO
                 with 8 loads and 31 with 3, 51.8 um long on  fanout of 8, which sign-off's fanout check   2's patch report
                 average and 124.1 um at most                 holds. A tie net that loses a load is routed
                 (spare_g52_tie_3_lo), and an ECO that takes  again whole, and one left with its driver
                 a pin off a tie net.                         alone loses its wiring (8 routed again and 4
                                                              unwired in ECO 2). Constants are SP-5.
======= ======== ============================================ ============================================ ===========================

12 ECO 3
========

ECO 3 reports every failed read beat and write response that the core takes,
and every memory reset that lost writes, once each (interface specification,
Section 8.1). The status unit keeps counts of the waiting errors in place of
one flag for each code, and the command port closes while any of them waits.
The change was reviewed in the same way as ECO 2, against Sections 2.2, 7.1
to 7.3, 8 and 8.1 of the specification and the patched RTL (make eco3-rtl),
which passes make eco3-lint.

The cases were worked cycle by cycle and simulated on the status unit and the
command front end alone, with the memory errors driven at the rates of the
ports, and the ECO 2 bench ran four of its runs on ECO 3's RTL with
+revision=eco2. The probe is not kept, because the ECO 3 bench is to cover
the same cases. ECO 3's layout was not made, so the layout rows give the
steps that can fail. No case fails on the RTL. The faults lie in the layout
stages, in two sentences of Section 8.1 and in the missing bench, and are
listed first. Edge numbers are sampling edges of clk_core, as in Section 8,
and severity is graded as in Sections 2 and 11.

======= ======== ============================================ ============================================ ===========================
No.     Severity Failing case                                 Fix or reason for none                       Cover
======= ======== ============================================ ============================================ ===========================
ECO3-1  High     The change turns the three pending flags     Open. The spare-flop connections of Sections layout run of ECO 3, not
                 into nine flops (reset_waiting,              16.5 and 16.6 must be scripted, and          made
                 write_waiting[2:0], read_waiting[4:0]), so   eco_patch.py must map new registers onto
                 the layout needs at least six new registers. spare flops, before ECO 3's layout is made.
                 scripts/eco_patch.py stops on a patch that   The RTL is right as it stands.
                 adds a register, and no stage joins a spare
                 flop's clock, reset or scan pins (row SP-2,
                 design plan, Section 16.8). ECO 3 cannot be
                 made by the stages of Section 17.2.
ECO3-2  Medium   report_wait is a new net from the status     Open. The layout run must show the net's     layout run of ECO 3, timing
                 unit to the command front end, the pair of   setup at 7.518 ns and its antenna, with a    and antenna reports
                 units of row SP-7 (207 um apart across CB2). spare BUF8 and a diode joined by hand if
                 The net must pass the tier-2 opening, about  needed. A flop copy of report_wait at the
                 1,610 um with a buffer, where SP-7 found an  command front end would shorten the path but
                 antenna ratio of about 670 against 200 on    delays the closure by one edge, which
                 the load's input, and no stage joins a spare Section 8.1 does not allow.
                 diode (SP-8). It drives the D input of the
                 cmd_ready port flop through one AND term in
                 the same cycle.
ECO3-3  Medium   Scan of the used spare flops. Six more       Open. Join the count flops to ungated        layout run, scan shift,
                 clk_core flops on the nearest chain (1,190   clk_core leaves only, time the new SCD hops  check_floorplan.py and
                 or 1,191 flops) give at most 1,197, within   for hold in shift mode at the fast corner    shift-mode hold of ECO 3's
                 the 10% balance rule. Three things can fail. before the route is accepted (a spare        layout
                 The spare joins the nearest ungated leaf     inverter pair is the only metal-only delay),
                 with a free slot, which need not be its      and take SCE and RESET_B through a spare
                 chain neighbours' leaf, while its SCD hop    BUF8 where no net is free. The enable of
                 from the previous flop is a few um long, and sts_err_code's clock gate takes the new
                 the base's shift-mode hold slack is 0.51 ns  memory_report cone, which eco_patch.py's
                 at the fast corner. A count flop on a gated  gate-enable comparison must find.
                 leaf loses every change that the gate's
                 enable does not cover. SCE and RESET_B need
                 nets with a free load (1,151 of 1,154 scan-
                 enable and 352 of 355 core reset nets are
                 full).
ECO3-4  Low      Section 8.1 gave cmd_ready low after every   Fixed in the specification wording:          status and front-end probe
                 edge from e + 1 to r, where the document's   cmd_ready is low at every edge from e + 1 up (pair case); +test=errors
                 edges are sampling edges (sts_err_valid high to r, and the bound's table takes no packet  of the ECO 3 bench once it
                 at edge n + 3). A failed write response and  after edge e. The bound is unchanged,        exists
                 a failed beat in one cycle, then a failed    because packets taken at e - 2 and e still
                 beat: code 7 at edge 21 with a beat waiting, give two command errors after e.
                 code 6 at edges 22 and 23. The RTL holds
                 cmd_ready low at edges 22 and 23 and high at
                 24, one edge ahead of the text at both ends.
ECO3-5  Low      Section 8.1 promised every failed read beat  Fixed in the specification wording: the rule +test=reset_mem and
                 and write response reported exactly once,    covers the responses that the core takes,    +test=reset_core of the ECO
                 while Section 7.3 loses a response taken by  and names the losses of Sections 7.2 and 7.3 3 bench once it exists
                 the port but not by the core when rst_mem_n  and the core reset.
                 falls (no error 6, or error 8 in place of
                 7), Section 7.2 drops the responses of a
                 drain, and 8.1 itself lets a core reset
                 clear the waiting errors.
ECO3-6  Low      Section 8.1 cannot be checked from the ports Open. The ECO 3 bench must read the waiting  not covered
                 alone. Error 1 is reported at edge e and a   counts through a probe under tb/own, as the
                 failed beat reaches the status unit either   reset_split check does, or Section 8.1 must
                 in the same cycle (it waits) or one cycle    let a bench that works from the ports accept
                 later (no wait). Both give codes 1 and 6 at  either outcome inside that window.
                 edges e and e + 1, but cmd_ready is low at
                 edge e + 1 only in the first case, and
                 Section 7.3 gives the core's take only
                 within 3 clk_mem and 7 clk_core cycles.
ECO3-7  Low      No check of ECO 3 can run.                   Open. The ECO 3 bench patch must add the     make eco3-sim, not yet
                 eco/eco3_bench.patch does not exist, so make revision, count the reports of each code     possible
                 eco3-tb, eco3-sim and eco3-bench fail, and   against the responses that the core took,
                 the ECO 2 bench stops on +revision=eco3      and add a case in which a failed beat meets
                 (unknown revision). The ECO 2 bench passes   a command error and another failed beat
                 on ECO 3's RTL with +revision=eco2, and also follows.
                 on ECO 2's RTL, so none of its runs makes
                 two memory errors of one code meet.
ECO3-8  Medium   ECO2-1's own case: 80 unknown-opcode packets None needed. The probe reports all 40 errors status and front-end probe;
                 offered back to back, with 40 read beats     6 and all 80 errors 1, each error 1 exactly  +test=errors with
                 failing at the clk_mem rate inside the run   at edge n + 3, and the port closes 5 times.  +revision=eco3, not yet
                 of command errors.                           The whole-block case, with 105 errors 6 due, possible
                                                              needs the ECO 3 bench (ECO3-7).
ECO3-9  Medium   A failed write response and a failed read    None needed. Codes 7, 6 and 6 come at three  status and front-end probe
                 beat in one cycle, then a failed beat in the edges in a row, where ECO 2 gives 7 and 6.   (pair case)
                 next.                                        The read count holds 1 for two cycles (+1 -
                                                              1 in the second).
ECO3-10 Medium   Every read beat of a picture failing at the  None needed. All 120 errors 6 and 50 or 51   status and front-end probe
                 clk_mem rate, 11 held write responses        errors 7 are reported, every error 1 at n +  (sweep)
                 answered back to back and then one every     3. At most 11 errors wait, 2 of them write
                 four clk_mem cycles, with unknown-opcode     responses, and every wait ends.
                 packets offered in every cycle, swept over 6
                 start cycles and 5 clock phases.
ECO3-11 Medium   A memory reset while errors 6 and 7 wait     None needed. Codes 1, 8, 1, 7 and 6 come at  status and front-end probe
                 behind error 1. In the writer error 8 comes  edges 13 to 17: error 8 overtakes the        (mem_reset_wait);
                 at least one cycle after the last response   waiting 7 and 6, and the second command      +test=reset_mem with
                 taken before mem_down, and the fill and      error takes its edge. cmd_ready is low at    +revision=eco2 on ECO 3's
                 token FIFOs give no response while mem_down  edges 14 to 17.                              RTL
                 is high, so 8 never meets 6 or 7 in one
                 cycle.
ECO3-12 Medium   A memory reset alone in mid-storm, with a    None needed. Error 8 at edge 81, the beat    status and front-end probe
                 failed beat in the first cycle after its     waits behind an error 1 at edge 82 and is    (mem_reset_storm)
                 error 8.                                     reported at 83, and the port is closed at
                                                              edge 83 alone. The counts keep their errors
                                                              through a memory reset, which resets no
                                                              status flop.
ECO3-13 Medium   A core reset while three errors wait, with a None needed. The reset clears the counts     status and front-end probe
                 failed write response, a failed beat and an  without a report, as Section 8.1 states, and (core_reset);
                 unknown opcode offered in the first cycle    codes 7, 6 and 6 follow. cmd_ready is 0 out  +test=reset_core of the ECO
                 after it and a failed beat in the next.      of reset and rises at the first edge. In the 3 bench
                                                              block no response reaches the status unit
                                                              then, because the drain drops them and
                                                              err_read_resp and err_write_resp reset with
                                                              the core.
ECO3-14 Medium   The bound, recomputed over M cycles from     None needed. At most 0.504 M + 7 errors wait status and front-end probe
                 edge e. Reads give at most 0.752 M + 2 and   up to M = 16 and 16 - 0.06 M after, so 15 at (sweep, overrate)
                 write responses the lesser of 0.752 M + 2    most. A write response waits only behind the
                 and 0.188 M + 11. Error 1 at e and at most   three command errors or error 8, so 3 at
                 two more command errors, from packets taken  most. The counts of 5 and 3 bits hold both.
                 at e - 2 to e, take a cycle each. Error 8    Section 8.1 counts two command errors and
                 adds none, because read beats and write      error 8 where these are three and none, and
                 responses stop with mem_down.                reaches the same 15. Beyond the port rates
                                                              the counts wrap without a check (a failed
                                                              beat and response in every cycle lost 96 of
                                                              100 errors 6).
ECO3-15 Medium   Unchanged behaviour: edge n + 3 of command   None needed. The patch leaves the command    +test=errors, reset_mem,
                 errors, error 10, sts_pic_damaged,           error path, the writer's damage mark and the pictures and edges with
                 sts_lost_bursts and the order of codes.      loss count alone, and error 10 still meets   +revision=eco2 on ECO 3's
                                                              no memory error (row ECO2-11). The ECO 2     RTL
                                                              bench's exact n + 3 check, its error 10
                                                              cases and its damage and loss checks pass on
                                                              ECO 3's RTL.
ECO3-16 High     Deadlock. Can the waiting errors hold the    None needed. After the last command error    status and front-end probe
                 command port closed for ever, or close it at every cycle reports one waiting error, while (every wait ends);
                 a picture's sts_pic_done?                    read beats and write responses together      +test=pictures with
                                                              arrive at 0.94 a cycle at most, so the wait  +revision=eco2 on ECO 3's
                                                              ends within about 270 cycles. The closed     RTL
                                                              port stops only new packets. In a stream
                                                              that keeps Section 4.4, a picture's last
                                                              write response comes after all its fills and
                                                              after the last command error of the picture,
                                                              so nothing waits at pic_complete and
                                                              cmd_ready is high in the sts_pic_done cycle.
ECO3-17 Medium   Reset of the new state, and test mode.       None needed. The counts clear asynchronously eco3-lint; status and
                                                              on core_rst_n, the reset of the command      front-end probe
                                                              front end, and rst_mem_n does not reach
                                                              them. In test mode rst_core_n drives them
                                                              directly.
ECO3-18 Medium   Back-to-back write responses fill the        Fixed. Section 7.3 gives the write figure,   make eco3-sim; slice and
                 four-entry token FIFO of the writer before   which holds in every revision because the    token FIFO swept over clock
                 its full flag sees the core's reads, and the crossing is unchanged since the base. The    phases, not kept
                 fifth and sixth wait in the response slice.  bench settles read beats after 3 clk_mem and
                 The core then takes a response up to 7       9 clk_core cycles and write responses after
                 clk_mem and 6 clk_core cycles (115.1 ns)     7 clk_mem and 8 clk_core cycles, and its
                 after the port, past the 82.6 ns of Section  window before a memory reset takes the same
                 7.3, and the ECO 3 bench judged a report of  figures less the status unit. The bound of
                 6 against an error 7 still in the crossing   Section 8.1 rests on the port rates, not on
                 (warp).                                      this delay, and stays 15.
ECO3-19 High     read_any and write_any replace the compares  None needed. A count steps up only on an     make eco3-flags-proof;
                 of the counts with zero in the reports and   error that is blocked and down only on a     make eco3-sim (12 of 12
                 in report_wait, and each must equal its      report with no new error of its code, so the runs pass)
                 compare in every cycle: after reset, when an two never meet, and a flag falls exactly
                 error meets a report of higher rank, when a  when a count of 1 steps down. The proof
                 waiting error is reported in the cycle that  holds both flags to their compares by
                 a new error of its code arrives, when a      k-induction, with the counts assumed at 30
                 count goes from 1 to 0, and at 15 or 3 while and 6 at most, because the port's bound lies
                 cmd_ready is low. A flag still set at a      outside the unit. A count that steps past 31
                 count of zero would report its code in every or 7 would wrap to zero with its flag set. A
                 cycle and hold the command port closed.      copy whose read flag never falls fails three
                                                              cycles after reset, when a beat that waited
                                                              behind error 7 has been reported. A miter
                                                              with the earlier compares, not kept, gave
                                                              equal outputs under the same bound.
======= ======== ============================================ ============================================ ===========================

Since the review, the rows that were open stand as follows. ECO3-7 is
fixed: the ECO 3 bench exists and passes its 12 runs on ECO 3's RTL, and
four of them fail on ECO 2's RTL on the exact count (run 37). ECO3-1 is
fixed in the stages: ``scripts/eco_patch.py`` takes the new count bits as
new flops and the spare map joins them to spare flops, clock leaves, BUF8s
on the reset and scan-enable trees and the nearest chain (design plan,
Section 18.2). After run 40 missed setup by 12.353 ns, the patch gained a
flag beside each count (row ECO3-19), so the eight count bits are the new
flops, and the whole sign-off of run 42 matches them to the new registers
and passes every check. ECO3-2 is covered by run 42: report_wait is routed,
the antenna check passes, and the setup of cmd_ready meets with +2.446 ns
at the typical corner, where it is the worst path. ECO3-3 is covered by
runs 41f and 42: the scan shift passes through all 8 chains of 8,335
flops, the chain that takes the eight flops holds 1,199, and the shift mode
meets setup and hold in the sign-off. ECO3-6 is open. ECO3-19 is covered by
make eco3-flags-proof, which proves by k-induction on the status unit alone
that each flag equals its count's compare with zero.

13 Fill
=======

Section 19 of the design plan, as first written, was reviewed by a reviewer
with no part in it, against the kit's density and fill rules and the
requirements. The fill was modelled exactly as the section described it on
the routed base and ECO 3, and five cases were worked through it: a window
across CB0 and channel A, fill beside a clock leaf at the SRAM clock pins,
fill at the west edge beside the ``cmd_*`` pins with a neighbour abutting,
fill over a spare group followed by a metal-only ECO that uses it, and ECO
3's worst setup path with fill on both sides. The table gives the faults.

======= ======== ============================================ ============================================ ===========================
No.     Severity Failing case                                 Fix                                          Test or run
======= ======== ============================================ ============================================ ===========================
FILL-1  High     Fill on a grid of squares fixed to the die   Fixed. Tiles of falling size (4 x 4 down to  runs 45d and 45m; make
                 corner, 1.0 um from signal wires, leaves     1 x 1 um, and 1 um wide strips) are aligned  fill, make eco3-fill; sign-
                 every metal layer under 35%: Metal2 at 25.5% to each free polygon, and a polygon that     off drc with density
                 on the base and 24.7% on ECO 3, and windows  takes no tile of one size goes to the next;
                 w04 to w11 under 25% on Metal2. In window    Metal2 and Metal3 keep 0.45 um to signal
                 w08, which holds CB0 and CB2, Metal2 reaches wires. Every metal layer meets its global
                 22.1%.                                       and window rules on both levels.
FILL-2  High     TopMetal1 fill of 8 um tiles on an 11 um     Fixed. TopMetal1 tiles of 5 x 10 um are      run 45m; sign-off drc with
                 grid, 4.0 um from the straps on their 25.2   aligned to each gap between straps, which    density
                 um pitch, fits in 39 of 72 gaps and gives    gives 42.4%.
                 24.53%, under TM1.c.
FILL-3  High     Cell NWell reaches 0.39 um past the row      Fixed. Activ fill keeps 1.2 um from the      sign-off drc (AFil.d) on
                 edge, so a clearance of 1.2 um from the row  cells' and SRAMs' own NWell, nBuLay,         both filled levels
                 leaves 0.81 um to NWell, under AFil.d (1.0   GatPoly, contacts and TRANS, and 0.6 um from
                 um): 343 Activ tiles on the base below the   their Activ, as drawn in the GDS, besides
                 first row of channel A, such as (1,398.4,    0.6 um from every row.
                 713.0) to (1,402.4, 717.0).
FILL-4  Medium   The Activ room estimate does not hold on the Fixed. With tiles aligned to each strip and  run 45m; sign-off drc with
                 base: after the keep-outs, the planned tiles the band at 2.0 um, 59,400 um2 of Activ is   density
                 give 37,949 um2 against the 44,170 um2       drawn, and the base reaches 35.61%.
                 needed, which leaves AFil.g at 34.75%.
FILL-5  Medium   The block draws nothing on TopMetal2, so the Fixed. The integration notes give the fill   sign-off drc (TM2.c
                 density deck reports TM2.c on every run, and layers, the edge band and the chip's         pending); integration notes
                 the integration notes did not say that the   TopMetal2 fill, and TM2.c stands in the
                 chip must fill TopMetal2 over the block.     pending list with its figure.
FILL-6  Low      The 10 um band along an SRAM pin edge        Fixed in another way. The band is 2 um on    sign-off drc on both filled
                 reaches only 0.26 um into the first row (the Metal2 and Metal3, where the router reaches  levels
                 halo is 9.74 um there), and 1.84 um of CB0's the pins, and the clock wire keeps its clock
                 clock wire lies outside it.                  spacing outside it.
FILL-7  Low      Section 19.2 gave each level its own net     Fixed. The spare level and ECO 2 take ECO    make fill-compare
                 list, but only the base and ECO 3 have one,  3's lists (make spares-fill, eco2-fill).
                 and the claim of Section 19.4 holds only if
                 the spare level, ECO 2 and ECO 3 share ECO
                 3's lists.
======= ======== ============================================ ============================================ ===========================

Three of the cases showed no fault of their own. At the west edge the edge
band is wider than every spacing that the kit asks of fill to a
neighbour's shapes. A metal-only ECO starts from the unfilled database and
fills again, so fill over a spare group never blocks the spare's pins. The
nets of ECO 3's worst setup path are in the committed list, with their
names as the GDS reader gives them. The review did not cover the effect of
fill on timing, which the fill runs then found: grounded fill took ECO 3's
slow corner to -0.316 ns (run 45d), which the guarded class mends (run 45m).

14 Repairs
==========

Four faults of the base RTL, which every later level kept, were mended in
both revisions (design plan, Sections 2.3, 6 and 9). The changed reset
scheme was then reviewed as the other changes were, by a reviewer with no
part in it, against the requirements, the plan and the patched base RTL.
Cases were worked edge by edge at the nominal clocks and at the widest
allowed clock ratio: a reset port falling on either side of an edge, resets
of the minimum length, both resets together, a reset during a FIFO push and
while a write beat waits for WREADY, test mode, and power-on from random
flop values. The table gives the four faults, the faults that the review
and the layout runs found in the mended design, and what covers each.

====== ======== ============================================ ============================================ ===========================
No.    Severity Failing case                                 Fix                                          Test or run
====== ======== ============================================ ============================================ ===========================
R-1    High     A predicted macroblock with vector (8, 0)    Fixed. A chroma unit takes a vector whose    test chroma (run warp);
                over a forward reference with Cb(0,0) 0 and  bits 3:0 are 8 with bits 4:3 set to 2'b10,   the regenerated cases
                Cb(1,0) 160 gives Cb(0,0) 40, at the chroma  so halving it gives the chroma half pel
                quarter pel, where H.263 gives 80 at the     (interface specification, Section 5.2).
                half pel.                                    The warp generator and the tag unit both
                                                             take it from the command front.
R-2    High     A core reset that falls while a write        Fixed. No crossing FIFO is popped and no     test reset_strobes (run
                picture is written: the memory side starts   AXI4 valid rises from the fourth clk_mem     reset_core)
                a new write burst at the third clk_mem edge  edge, and every write beat presented from
                and sends its two beats with axi_wstrb       the edge at which the memory side sees the
                0xFF at the fourth and fifth.                reset has zero strobes.
R-3    High     A reset port that falls a few hundred ps     Fixed. Every flop of a domain takes its      formal check of the
                before a write-clock edge while the writer   reset from a synchronizer with clocked       crossing FIFOs (make
                pushes clears the write index and the push   assertion, and its early level closes the    crossings-proof); run 51
                at different times, so the word can land in  FIFO writes one edge before the clears
                an entry that is written but not yet read,   start.
                which the reader takes.
R-4    Medium   A memory reset of 3.8 us while no write is   Fixed. The writer raises error 8 once for    test reset_lost (run
                outstanding loses the 6 segments that the    each memory reset, at its first lost write   reset_mem)
                core produces meanwhile and gives no error   of either kind.
                8.
R-5    High     With the clocked reset driving the flops'    Fixed. The early level of the synchronizer   run 51 (clear arcs timed
                clears, the clears reach the outputs of the  closes the write side of every crossing      in a one-off run)
                core's FIFO write controls up to 2.3 ns      FIFO one edge before the clears start, over
                after the next clk_core edge (run 51), so    a path that the sign-off times.
                a write at that edge could again be cut.
R-6    Medium   The design plan, Section 9.3, gave           Fixed. The text gives the drained level as   documents only
                drained_m as the inverse of the drain flag.  the RTL builds it.
                The flag clears only after the core's
                release, which needs drained_m high, so a
                model built to the text hangs after a core
                reset with nothing outstanding.
R-7    Low      The design plan, Section 6.1, left out that  Fixed in the text.                           documents only
                the port reset also clears the core's
                synchronizer of the drained level, and
                Section 9.1 the flop that joins the two
                drained levels.
====== ======== ============================================ ============================================ ===========================

The review found the rest sound: the early level and the third or fourth
edge of assertion in both domains, the reading side closed before any
pointer moved after a reset can reach its compare at every allowed clock
ratio, handshake outputs that show nothing while their logic is in reset,
AXI4 payloads held stable, the release after a drain within the interface's
bound, and error 8 raised once for each memory reset that loses writes. The
SRAM write enables and the warp generator's clock-gate enables can change
between edges during a core reset, which does not matter because every
state behind them restarts. The review did not cover the reset trees'
recovery and removal, which the sign-off times, gate-level or four-state
simulation, or the chroma change.
