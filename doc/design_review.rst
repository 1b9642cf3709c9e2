===========================
Whaleback-L1I design review
===========================

1. Review
=========

The architecture plan of Whaleback-L1I was reviewed before any design work, by
reviewers who had no part in the plan and who received only the statement of
work and the plan. Separate passes looked at ordinary operation, at limits
with errors and mode changes, and at the budgets. Each pass worked concrete
cases through the design step by step, recomputed the budgets, and reported
only faults that it could show with a failing case. The plan was corrected for
each finding, and the corrections are part of the interface specification and
of the plan.

DR-19 to DR-22 were found later, by working the corrected plan's late change,
L1.5 installs and program table merging through the same kind of cases. DR-23
was found by the retirement model. They were handled in the same way, and the
interface specification follows them.

2. Findings
===========

The findings are listed below with what covers each of them. A ``test=``
name is a run of the testbench (the verification plan, section 3). A case
name is a run of the protocol models, ``model/retire.m`` and
``model/slice_pipeline.m``, which the protocol models document describes.
``make model`` checks the design and a slice without its stale-fill
comparison. ``make model-cases`` drops the design's rules one at a
time, and a case that drops a rule must fail with the message named below.
Planned marks a check that does not exist yet.

=====  ========  ==============================================  ==============================================  ==================================================
ID     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==================================================
DR-1   Serious   Two warps of one port miss on chunks 0 and 1    F1 starts at most one fetch per port per cycle  ``test=miss``: two warps of one port merged on
                 of one line and share a fill-buffer line.       over both banks, replays included.              both banks while the port streams hits. Slice
                 After the fill, bank 0 replays one and bank 1                                                   pipeline model, case ``slice_two_per_port``, which
                 the other in the same cycle, and both reach                                                     drops the rule and must report two responses on
                 the port's single response register, which has                                                  one port.
                 no back-pressure.
DR-2   Serious   A fetch reads the old tags in F1 one cycle      Misses in F2 and F3 are compared with the line  ``test=install_race``: a line's other chunks
                 before its line is installed and reaches F3 as  being installed and with the lines installed    fetched at each cycle across a fabric fill and an
                 a miss after the fill-buffer line has           within the pipeline depth, and a match          L1.5 fill, with one AR and one fill-buffer line a
                 completed. It waits for a fill that has         replays. The L1.5 does the same against         line. In the slice pipeline model the comparison
                 already passed, or installs the line in a       program table installs.                         with earlier installs never fires
                 second way.                                                                                     (``slice_no_compare`` passes), because a
                                                                                                                 fill-buffer line stays allocated until its tag
                                                                                                                 write (the protocol models document, section 5.8).
DR-3   Serious   A slice allocates a line between another        Each beat carries its handle, line and beat     ``test=miss``: a second slice's miss swept over 14
                 slice's beat 0 and beat 1 and installs beat 1   index, and a fill-buffer line installs only     cycles around the first beat, and 96 lines with
                 alone. AXI read data interleaved by ID (A0,     with both beats. A line allocated after its     reordered and interleaved read data. Slice
                 B0, A1, B1) lets two installs to one set read   beat 0 passed waits for the fill that its miss  pipeline model, case ``slice_one_beat``, which
                 the tag row before either writes it.            requests. The L1.5 writes the victim's tag      installs on one beat and must report tag and data
                                                                 invalid with the first beat and the new tag     disagreeing.
                                                                 after the second.
DR-4   Serious   The walk of handle H reads a slice set at       A read of a row waits while an earlier          ``test=retire``: fills of K land in the sets of H
                 cycle t and writes it back at t+2, while a      read-modify-write of that row is in flight, or  during its walk. Slice pipeline model, case
                 fill of handle K reads the same row at t+1 and  is given the written row. This holds in the     ``slice_no_hold``, which must report a line that
                 writes it at t+3 with H still valid. H          slices, the L1.5 and the program table.         the walk left. ``test=errors`` corrects planted
                 survives its retirement. The L1.5 walk, two                                                     single-bit errors, but the ECC write-back against
                 fills to one set, and an entry's ECC                                                            the write of ``FREE`` is not covered, because no
                 write-back against its write of ``FREE`` fail                                                   planted error can reach an entry at that point.
                 the same way.
DR-5   Serious   The plan gave an error fill to any handle that  Misses of a ``RETIRING`` handle are served      ``test=retire``: warps of H run and miss beyond
                 was not ``VALID``. A warp of H that misses      normally until all four slices report drained.  the L1.5 during the retirement. ``test=mixed``
                 between the retire command and its core's       The entry becomes ``FREE`` only when no         (seeds 1 and 2) retires a handle under random
                 acknowledge receives ``fetch_rsp_error`` in     request of the handle remains in the merge      traffic. Slice pipeline model (``slice``),
                 the middle of a normal drain.                   table or on the path from the slices.           which checks that no error fill reaches a core
                                                                                                                 that still drains.
DR-6   Serious   Gate simulation starts from all-ones memories,  After each core reset the slices clear both     Every run writes handle 1023 and fetches it at
                 so all slice ways read valid with handle 1023,  tag copies, the L1.5 clears its tags and the    0x3E00 after the first reset. ``test=core_reset``:
                 and a first fetch of handle 1023 at offset      program table writes all entries ``FREE``.      a second reset during a walk, then reuse of the
                 0x3E00 hits in four ways. A core reset during   Fetch ports stay not ready and ring accesses    handle. Planned: sign-off's gate-level runs from
                 a walk leaves the entry ``RETIRING`` and        return IN_RESET until this ends.                all-ones memories.
                 unwalked sets holding the handle.
DR-7   Serious   All 16 AXI IDs are outstanding when ``rst_n``   The core reset is the reset of the AXI          ``test=core_reset``, with the fabric model reset
                 falls. After the reset the first miss reuses    interface. The integration notes require the    with ``rst_n`` and the first fills after the reset
                 ID 0, the old ID 0 burst arrives first, and it  fabric's side to be reset with ``rst_n``, as    checked. The run resets with 12 reads open. All
                 is installed as another program's line.         AXI4 requires, and the asynchronous reset       16 can be open, and no run resets with more than
                                                                 forces ``axi_arvalid`` low at the pin.          12 open. Every run checks that ``axi_arvalid`` is
                                                                                                                 low while ``rst_n`` is low.
DR-8   Serious   Slice 0 sends a miss of H before the            The stale-fill comparison covers the whole      Protocol models: a slice without the comparison
                 retirement starts. The core acknowledges and    window in which such a fill can arrive, from    must fail (``slice_no_block``,
                 the slice walks, and the line returns from the  the start of the slice's walk (DR-19) to        ``retire_no_block``), and the design must hold
                 L2 or an L1.5 hit after the walk but before     ``retire_free``. It was an ECO on the frozen    (``slice``, ``retire``). ``test=retire`` reuses H
                 the entry is ``FREE``. The slice installs it,   slice in releases 1.0 and 1.1, and is part of   only with the same program image. ``test=erratum``
                 and the reused handle hits the old code.        the RTL from release 1.2.                       reuses H with another image and passes; the
                                                                                                                 slice's fault case without the block must fail it.
DR-9   Serious   The ring starts H and then K in consecutive     One retirement runs at a time. A second start   ``test=retire_busy``: two starts back to back (OK,
                 ring cycles. ``drain_req_handle`` carries one   is answered BUSY and leaves its entry           BUSY) and a third during the walk (BUSY), with
                 handle and ``drain_ack`` names none, so K is    unchanged.                                      each handle ending ``FREE``. Retirement model with
                 dropped and stays ``RETIRING``, or replaces H                                                   two handles (``retire``), which checks that
                 and takes acknowledges given for H.                                                             one retirement runs at a time and that every
                                                                                                                 retirement ends.
DR-10  Serious   A 285 x 92 um slice leaves about 9,200 um2      The slice is sized from its cell area to about  The floorplan check in CI (run 21) judges each
                 free after macros, channels and halos, and      250 x 92 um (the plan, section 8.2). The part   partition's utilization after its clock tree:
                 20,000 cells at 0.12 to 0.18 um2 fill only 30   of each band that the slices leave holds top    53.3% for the slice (run 14) and 52.8% for the
                 to 40% of it.                                   logic, so no cell-free channel is wider than    program table (run 15), commit ``ae7a241``.
                                                                 12 um.
DR-11  Serious   Sign-off requires a buffer at every port of     One buffer per port at the top's edge and one   Every placement buffers each port of its level
                 every level, so a top with no logic on the      at the slice's edge, both counted in the slice  (runs 14, 15 and 20), and the partition budgets
                 fetch path and a slice with nothing between F4  budgets (about 650 ps at the slice pin, the     count both buffers. Planned: the top's electrical
                 and its pin both fail on all 2,736 fetch and    plan, section 9).                               check in sign-off and the flat timing run, which
                 drain ports.                                                                                    need routed levels.
DR-12  Serious   With one feed point for each bump of a 50 um    The limit is shared as 0.5% for each partition  Planned: sign-off's IR-drop check at each level,
                 grid, the top's drop estimates at 2.3 to 4.7%   and 2.5% for the top, and each bump is          with the top's feed points as planned. Nothing has
                 against its share of 2.0%, while a partition's  modelled as the strap points under a 16 um      run, because no level is routed.
                 estimates at about 0.35% of its 1.0%.           pad.
DR-13  Minor     An error fill went through replay like a        The fill-buffer line records the error, and     ``test=errors``: error responses on beat 0, beat 1
                 normal fill, so its waiting fetches missed      its waiting fetches leave F3 with               and both, with merged waiters on both banks. The
                 again and got no response.                      ``fetch_rsp_error``.                            slice pipeline model answers error fills under its
                                                                                                                 check that every fetch is answered
                                                                                                                 (``slice``).
DR-14  Minor     A program table write takes several ring        Each command gets a response frame. A node      ``test=ring``: a BUSY write proven not executed,
                 words, and the next command could reach a node  runs one command at a time, and a command that  and 12 entry writes at the full ring rate with
                 that was still busy with the last one.          reaches a busy node is answered BUSY and not    read-back. ``test=ring_reset``: commands in flight
                                                                 executed.                                       at a ring reset.
DR-15  Minor     ``axi_arvalid`` could stay high for the cycles  The asynchronously asserted reset forces        A check in every run that ``axi_arvalid`` is low
                 in which the pipelined synchronous reset        ``axi_arvalid`` low at the pin.                 10 ps after ``rst_n`` falls, and that the three
                 travels to the AXI registers.                                                                   forced pins are low at every edge while it is low.
                                                                                                                 The constraints bound the path from the ``rst_n``
                                                                                                                 pin to each forced pin to 888 ps, met with 138.26
                                                                                                                 ps of slack on ``fetch_req_ready[15]`` (runs 16 to
                                                                                                                 20, commit ``ae7a241``).
DR-16  Minor     A synchronous reset did not reach the           A clock gate's enable is forced on while its    ``test=core_reset``: a request held on every port
                 registers behind closed clock gates.            domain is in reset.                             is taken at the first ready edge, and no response
                                                                                                                 appears without a request. Every run checks that
                                                                                                                 no control output is unknown once the reset has
                                                                                                                 acted, and all runs pass in the four-state
                                                                                                                 simulator.
DR-17  Minor     With ``scan_en`` held at 1 in the flow, the     The flow's constraints leave ``scan_en`` free,  The flow leaves ``scan_en`` free, and each clock
                 shift paths through gated registers were        and the sign-off modes set it by case           stage repairs hold at FF with it free (runs 14, 15
                 neither timed nor repaired.                     analysis.                                       and 20). The early sign-off run checks the
                                                                                                                 constraints of both modes at every level in CI
                                                                                                                 (run 21). Planned: hold at FF in the shift mode at
                                                                                                                 sign-off.
DR-18  Minor     The 4 x 256 read bits of an L1.5 group,         The read data is selected within each mirrored  The RTL selects and registers each pair's read
                 crossing the inner macros toward the center,    pair beside its pin channel, so one 256-bit     data at the pair (commit ``0154863``), and the top
                 nearly fill the 1,312 M6 tracks over a macro.   bus per pair crosses the macros (about 60% of   is placed with it (runs 16 to 20). Planned: a
                                                                 the tracks, the plan, section 8.7).             global route of the top floorplan. No such run is
                                                                                                                 recorded, so the M6 track use over the macros is
                                                                                                                 not measured.
DR-19  Serious   With the late change armed from                 The comparison is armed when the slice's tag    ``test=retire``: warps of H run and miss before
                 ``retire_valid``, a warp of the retiring        walk starts, after ``drain_ack``, and stays     their core acknowledges. Protocol models, cases
                 handle that still runs before its core's        armed until ``retire_free``. Fills before the   ``retire_arm_valid`` and ``slice_arm_valid``,
                 acknowledge misses, and its fill is not         walk install normally and the walk removes      which arm from ``retire_valid`` and must fail a
                 installed. The fetch replays and misses         them.                                           liveness property. ``test=erratum`` keeps warps
                 without end, so the core cannot acknowledge                                                     of H missing through the retirement: it passes
                                                                                                                 on the RTL and hangs with the comparison armed
                                                                                                                 at ``retire_valid``.
                 and the retirement hangs.
DR-20  Serious   Two program table fills to one L1.5 set with    The victim way is reserved from a fill's first  ``test=miss``: five lines of one L1.5 set filled
                 interleaved beats choose the same victim way.   beat to its second and is not chosen by         with interleaved beats. No model covers the victim
                 The way ends valid with the first half of one   another fill meanwhile. When all ways of the    reservation. The retirement model found a case
                 program's line and the second half of           set are reserved, the fill is broadcast         that the reservation does not prevent, one line
                 another's.                                      without being installed.                        installed in two L1.5 ways (``retire_l15_twice``,
                                                                                                                 the protocol models document, section 5.7).
DR-21  Serious   A miss merges into a merge-table entry after    The program table merges a miss only until the  ``test=miss``: a second slice misses a line in the
                 the entry's first beat was sent toward the      entry's first beat is sent. A later miss gets   14 cycles around its first beat. Retirement model,
                 broadcast. The slice that allocated its line    a separate entry and AXI read.                  case ``retire_late_merge``, which merges after the
                 after beat 0 passed does not receive that                                                       first beat and must fail a liveness property.
                 beat, and its fetches hang.
DR-22  Serious   At ``retire_free`` a beat of the handle is      The end of the retirement also waits until no   ``test=retire``: a stopped warp's read returns
                 still in the L1.5 read path or the broadcast,   L1.5 read or broadcast beat of the handle is    after the walk. Retirement model, cases
                 or has reached a slice that has not yet         in flight and the slices have handled the       ``retire_free_early`` and ``retire_done_early``,
                 handled it. The late change disarms at          beats already delivered (``retire_path_quiet``  which end the retirement early and must report a
                 ``retire_free``, and the slice installs the     high for 4 cycles).                             line of two programs or of another program.
                 stale line even with the ECO.
DR-23  Serious   A slice reports done while a fetch of the       The slice reports done only when its request    Retirement model, case ``retire_done_early``,
                 handle is still open in it. With the late       buffers, miss queue and fill-buffer lines have  which must report another program's line.
                 change, that fetch's fill is blocked, it        held nothing of the handle for four cycles in   ``test=retire`` runs the slice's done condition
                 replays after the retirement has ended, and     a row. Found by the retirement model, after     with a stopped warp's read open.
                 takes the next program's line. The quiet        the plan's review.
                 window of DR-22 does not cover it, since a
                 replay can wait for its bank without bound.
=====  ========  ==============================================  ==============================================  ==================================================

The arming window that DR-8 first gave, from ``retire_valid`` to
``retire_free``, hangs a running warp (DR-19). The window of DR-19 replaces it.

3. Claims held
==============

The review recomputed the following figures of the plan and found no fault.

* The fetch rate of 36 GB/s per slice.
* The five-stage hit, whose longest stage (F2) takes about 730 ps of the
  888 ps period at SS.
* The L1.5 hit in about six of its eight cycles.
* The AXI and drain-acknowledge budgets.
* The macro packing and the pin counts against the edges.
* The SLVT share and the scan plan.

4. Open points
==============

DR-8 was an erratum of the frozen design, fixed by an ECO in releases 1.0
and 1.1 and part of the RTL from release 1.2 (the interface specification,
section 8.1). Each level's layout flow has an ECO stage, which makes no
change.

The ports offer no way to write a program table entry with wrong check bits,
because an entry write always computes new ones. The check-bit inversion mask
(the interface specification, section 7.3) was added for this, and
``test=errors`` plants single and double errors with it. Only a ring write of
an entry uses the mask, so the ECC write-back that races the write of
``FREE`` at the end of a retirement (DR-4) stays uncovered at the top. The
verification plan, section 5, lists it with the other cases that the top
does not cover.

5. Review of the spare cells
============================

The plan's section on spare cells (section 15) was reviewed before the
metal-only change was judged, by a reviewer who had no part in it and who
received only the statement of work, the plan and the interface
specification. The review worked the stale-fill change through the spare mix
of one slice: the cells that it needs, their distance from the tag macros'
write pins, setup at SS and hold at FF with the spares where the plan puts
them, the new register's clock and reset, and scan. Its findings are listed
below with their handling. Runs are numbered as in the runs table.

=====  ========  ==============================================  ==============================================  ==================================================
ID     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==================================================
DR-24  Serious   Release 1.1 changes the frozen flow (a spare    Base 1.1 is a new layout freeze of the same     Run 77: base 1.1 rebuilt at every level and signed
                 stage, held spare cells, the synthesis setting  RTL. It is closed again and signed off at       off at each level before the ECO is judged. The
                 for open values), and no base with spares had   every level and flat before the change is laid  ECO configurations start from base 1.1's routed
                 been signed off, so the change would land on a  into it. Release 1.0's base and ECO stay        databases.
                 base with no measured figure.                   buildable from their own commit.
DR-25  Serious   The plan gave the arm register's clock and      Section 15.5 lists the register's D logic as    ``test=core_reset`` and ``test=erratum`` of the
                 scan but not its reset. Without the reset on    the patched RTL's synthesis gives it: the       ECO bench on RTL and netlists, and the four-state
                 D, a core reset during a walk leaves it armed,  synchronous reset, ``retire_free``, the walk's  reset run on the ECO netlists
                 and every fill of the handle, written valid     start and the register's own output, mapped     (``make eco-reset-x``).
                 again, is blocked without end.                  onto spare gates of the ``fill_buffer`` group.
DR-26  Minor     Each group's tie net carries 69 inputs and no   None. Neither the kit's Liberty nor the SDC     Sign-off's electrical check at every level in run
                 repair may split it. If sign-off held a         sets a fan-out limit, and the tie cell has no   77 (its note: "neither Liberty nor the SDC limits
                 fan-out limit of 16, every group would fail.    capacitance limit. The split of run 72 was the  fanout").
                                                                 router's own default, not a limit.
DR-27  Minor     A new x1 gate alone on a valid-bit net, which   The mapping keeps every base buffer in front    ``eco_spares.py``'s count of kept buffers, and
                 runs about 40 um to both tag copies, gives a    of a changed endpoint, so the valid-bit nets    sign-off's electrical and slack checks of the ECO
                 slew of about 209 ps at the far copy against    keep the base's drive. The plan counts these    slice in run 77.
                 the macro's 227 ps limit.                       buffers.
DR-28  Minor     The new gates slow every path into the 8        The spares are LVT, the mapping shortens the    The ECO slice's slack at SS in runs 72 to 77
                 valid-bit pins, and the plan gave no slack      wire that the change adds, and a split OR       (−76.6 ps to +8.2 ps in the flow's report) and
                 there.                                          keeps the latest input on its fastest pin.      sign-off's slack check in run 77.
DR-29  Minor     Section 12 gives release 1.0's chain lengths.   Section 12 gives base 1.1's chains. The         ``make scan-shift`` and ``make eco-scan-shift``,
                 Each spare register lengthens one chain, so     metal-only change leaves every chain as it is,  which trace every chain from the netlist, in run
                 chains differ and a chain's polarity can flip.  with the used spare register one stage of it.   77.
DR-30  Minor     The frozen slice leaves ``retire_free`` unread  None in the base: an unread port drives         Sign-off's electrical check of the ECO slice
                 and without a port buffer, and the ECO's spare  nothing and needs no buffer. The change takes   (``port_buffers``) and its slack check on the
                 buffer stands 14 to 49 um from the pin.         the ``retire`` group's ``BUFx2``, about 20 um   port's paths in run 77.
                                                                 from the pin, and the port's 560 ps budget
                                                                 holds its wire.
DR-31  Minor     Section 15.5 placed the whole comparison in     Section 15.5 lists the spares that run 77's     The spare patch of run 77 and the ``eco:`` lines
                 ``tag_east``, which holds only 4 of its 8       mapping takes, group by group.                  of its layout log.
                 XORs, and misstated the groups' spacing.
DR-32  Minor     Spare cells with no planned use sit against     None. The spares serve a change after           Section 15.4's counting rules, and the metrics
                 the statement of work's rule that every cell    tape-out, which a base without them could not   table, which lists spare cells apart.
                 serves the function.                            take in metal. No figure presents them as
                                                                 function.
=====  ========  ==============================================  ==============================================  ==================================================

The review recomputed the following and found no fault: the mix totals and
the counts at each level, the spares' share of utilization, the change's
fit in the two tag groups by kind and the room for a second change in the
other three groups, the valid-bit endpoints against the macro's pins,
clearing the valid bit rather than holding the write enable, the
register on the ungated clock, and the size of the change against the 2%
limit. It estimated the new path at +175 ps of setup slack at SS. The
routed slice gave less (section 15.5), because the base's line-handle
select settles 164 ps later than the review assumed.
