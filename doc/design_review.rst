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
L1.5 installs and program table merging through the same kind of cases. They
were handled in the same way, and the interface specification follows them.

2. Findings
===========

The findings are listed below. A ``test=`` name is the testbench run that
covers the case. No covering test or model has run yet, so each one is marked
planned.

=====  ========  ==============================================  ==============================================  ========================================
ID     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ========================================
DR-1   Serious   Two warps of one port miss on chunks 0 and 1    F1 starts at most one fetch per port per cycle  ``test=miss`` (planned): two warps of
                 of one line and share a fill-buffer line.       over both banks, replays included.              one port merged on both banks, and a
                 After the fill, bank 0 replays one and bank 1                                                   port that streams while its replay
                 the other in the same cycle, and both reach                                                     issues.
                 the port's single response register, which has
                 no back-pressure.
DR-2   Serious   A fetch reads the old tags in F1 one cycle      Misses in F2 and F3 are compared with the line  Slice pipeline model (planned).
                 before its line is installed and reaches F3 as  being installed and with the lines installed    ``test=miss`` (planned): fetches to a
                 a miss after the fill-buffer line has           within the pipeline depth, and a match          missing line placed in F1, F2 and F3
                 completed. It waits for a fill that has         replays. The L1.5 does the same against         across both beats.
                 already passed, or installs the line in a       program table installs.
                 second way.
DR-3   Serious   A slice allocates a line between another        Each beat carries its handle, line and beat     ``test=miss`` (planned): two slices miss
                 slice's beat 0 and beat 1 and installs beat 1   index, and a fill-buffer line installs only     one line with the second miss swept
                 alone. AXI read data interleaved by ID (A0,     with both beats. A line allocated after its     across the broadcast window, and the AXI
                 B0, A1, B1) lets two installs to one set read   beat 0 passed waits for the fill that its miss  model reorders and interleaves read data
                 the tag row before either writes it.            requests. The L1.5 writes the victim's tag      by ID.
                                                                 invalid with the first beat and the new tag
                                                                 after the second.
DR-4   Serious   The walk of handle H reads a slice set at       A read of a row waits while an earlier          Slice pipeline model with one walk and
                 cycle t and writes it back at t+2, while a      read-modify-write of that row is in flight, or  two fills on one set (planned).
                 fill of handle K reads the same row at t+1 and  is given the written row. This holds in the     ``test=retire`` (planned): H retired
                 writes it at t+3 with H still valid. H          slices, the L1.5 and the program table.         while fills of another handle land in
                 survives its retirement. The L1.5 walk, two                                                     the sets being walked. The ECC case
                 fills to one set, and an entry's ECC                                                            needs an entry error (section 4).
                 write-back against its write of ``FREE`` fail
                 the same way.
DR-5   Serious   The plan gave an error fill to any handle that  Misses of a ``RETIRING`` handle are served      Retirement model (planned).
                 was not ``VALID``. A warp of H that misses      normally until all four slices report drained.  ``test=retire`` (planned): the handle's
                 between the retire command and its core's       The entry becomes ``FREE`` only when no         warps still run and miss beyond the L1.5
                 acknowledge receives ``fetch_rsp_error`` in     request of the handle remains in the merge      during the retirement.
                 the middle of a normal drain.                   table or on the path from the slices.
DR-6   Serious   Gate simulation starts from all-ones memories,  After each core reset the slices clear both     ``test=core_reset`` (planned) on the
                 so all slice ways read valid with handle 1023,  tag copies, the L1.5 clears its tags and the    netlist from all-ones memories, with a
                 and a first fetch of handle 1023 at offset      program table writes all entries ``FREE``.      first fetch of handle 1023 at 0x3E00,
                 0x3E00 hits in four ways. A core reset during   Fetch ports stay not ready and ring accesses    and a core reset during a walk followed
                 a walk leaves the entry ``RETIRING`` and        return IN_RESET until this ends.                by reuse of the handle.
                 unwalked sets holding the handle.
DR-7   Serious   All 16 AXI IDs are outstanding when ``rst_n``   The core reset is the reset of the AXI          ``test=core_reset`` (planned) with all
                 falls. After the reset the first miss reuses    interface. The integration notes require the    IDs outstanding and the fabric model
                 ID 0, the old ID 0 burst arrives first, and it  fabric's side to be reset with ``rst_n``, as    reset with ``rst_n``, checking the first
                 is installed as another program's line.         AXI4 requires, and the asynchronous reset       fills after the reset.
                                                                 forces ``axi_arvalid`` low at the pin.
DR-8   Serious   Slice 0 sends a miss of H before the            The comparison of the late change covers the    ECO bench case (planned, lands with the
                 retirement starts. The core acknowledges and    whole window in which such a fill can arrive,   ECO): one read of H held until after the
                 the slice walks, and the line returns from the  from the start of the slice's walk (DR-19) to   slice's walk, then a fetch of the reused
                 L2 or an L1.5 hit after the walk but before     ``retire_free``. It is delivered as an ECO on   H expects a miss. Retirement model with
                 the entry is ``FREE``. The slice installs it,   the frozen slice, and the frozen design lists   the fix off shows the erratum (planned).
                 and the reused handle hits the old code.        the case as an erratum.
DR-9   Serious   The ring starts H and then K in consecutive     One retirement runs at a time. A second start   Retirement model with two handles
                 ring cycles. ``drain_req_handle`` carries one   is answered BUSY and leaves its entry           (planned). ``test=retire`` (planned):
                 handle and ``drain_ack`` names none, so K is    unchanged.                                      two back-to-back starts and a third
                 dropped and stays ``RETIRING``, or replaces H                                                   during a walk, checking the statuses and
                 and takes acknowledges given for H.                                                             that each handle ends ``FREE``.
DR-10  Serious   A 285 x 92 um slice leaves about 9,200 um2      The slice is sized from its cell area to about  The floorplan check in CI, which reports
                 free after macros, channels and halos, and      250 x 92 um (the plan, section 8.2). The part   each partition's utilization as the plan
                 20,000 cells at 0.12 to 0.18 um2 fill only 30   of each band that the slices leave holds top    defines it (planned).
                 to 40% of it.                                   logic, so no cell-free channel is wider than
                                                                 12 um.
DR-11  Serious   Sign-off requires a buffer at every port of     One buffer per port at the top's edge and one   The top's electrical check in sign-off
                 every level, so a top with no logic on the      at the slice's edge, both counted in the slice  and the flat timing script (planned).
                 fetch path and a slice with nothing between F4  budgets (about 650 ps at the slice pin, the
                 and its pin both fail on all 2,736 fetch and    plan, section 9).
                 drain ports.
DR-12  Serious   With one feed point for each bump of a 50 um    The limit is shared as 0.5% for each partition  Sign-off's IR-drop check at each level,
                 grid, the top's drop estimates at 2.3 to 4.7%   and 2.5% for the top, and each bump is          with the top's feed points as planned
                 against its share of 2.0%, while a partition's  modelled as the strap points under a 16 um      (planned).
                 estimates at about 0.35% of its 1.0%.           pad.
DR-13  Minor     An error fill went through replay like a        The fill-buffer line records the error, and     ``test=errors`` (planned): a fetch
                 normal fill, so its waiting fetches missed      its waiting fetches leave F3 with               beyond the handle's length with merged
                 again and got no response.                      ``fetch_rsp_error``.                            waiters on both banks.
DR-14  Minor     A program table write takes several ring        Each command gets a response frame. A node      ``test=ring`` (planned): back-to-back
                 words, and the next command could reach a node  runs one command at a time, and a command that  table writes at the full ring rate,
                 that was still busy with the last one.          reaches a busy node is answered BUSY and not    followed by read-back.
                                                                 executed.
DR-15  Minor     ``axi_arvalid`` could stay high for the cycles  The asynchronously asserted reset forces        A bench assertion in all runs that
                 in which the pipelined synchronous reset        ``axi_arvalid`` low at the pin.                 ``axi_arvalid`` is low while ``rst_n``
                 travels to the AXI registers.                                                                   is low (planned).
DR-16  Minor     A synchronous reset did not reach the           A clock gate's enable is forced on while its    The four-state reset simulation
                 registers behind closed clock gates.            domain is in reset.                             (planned). ``test=core_reset`` (planned)
                                                                                                                 checks that no response appears without
                                                                                                                 a request after the reset.
DR-17  Minor     With ``scan_en`` held at 1 in the flow, the     The flow's constraints leave ``scan_en`` free,  The early sign-off run, and hold at the
                 shift paths through gated registers were        and the sign-off modes set it by case           fast corner in the shift mode on the
                 neither timed nor repaired.                     analysis.                                       placed slice (planned).
DR-18  Minor     The 4 x 256 read bits of an L1.5 group,         The read data is selected within each mirrored  Global route of the top floorplan
                 crossing the inner macros toward the center,    pair beside its pin channel, so one 256-bit     (planned).
                 nearly fill the 1,312 M6 tracks over a macro.   bus per pair crosses the macros (about 60% of
                                                                 the tracks, the plan, section 8.7).
DR-19  Serious   With the late change armed from                 The comparison is armed when the slice's tag    ECO bench case with the ECO applied
                 ``retire_valid``, a warp of the retiring        walk starts, after ``drain_ack``, and stays     (planned). Slice pipeline model
                 handle that still runs before its core's        armed until ``retire_free``. Fills before the   (planned).
                 acknowledge misses, and its fill is not         walk install normally and the walk removes
                 installed. The fetch replays and misses         them.
                 without end, so the core cannot acknowledge
                 and the retirement hangs.
DR-20  Serious   Two program table fills to one L1.5 set with    The victim way is reserved from a fill's first  ``test=miss`` (planned): five lines of
                 interleaved beats choose the same victim way.   beat to its second and is not chosen by         one L1.5 set filled with interleaved
                 The way ends valid with the first half of one   another fill meanwhile. When all ways of the    beats.
                 program's line and the second half of           set are reserved, the fill is broadcast
                 another's.                                      without being installed.
DR-21  Serious   A miss merges into a merge-table entry after    The program table merges a miss only until the  Retirement model (planned).
                 the entry's first beat was sent toward the      entry's first beat is sent. A later miss gets   ``test=miss`` (planned): a second slice
                 broadcast. The slice that allocated its line    a separate entry and AXI read.                  misses a line in the cycles around its
                 after beat 0 passed does not receive that                                                       first beat.
                 beat, and its fetches hang.
DR-22  Serious   At ``retire_free`` a beat of the handle is      The end of the retirement also waits until no   Retirement model (planned).
                 still in the L1.5 read path or the broadcast,   L1.5 read or broadcast beat of the handle is    ``test=retire`` (planned): a stopped
                 or has reached a slice that has not yet         in flight and the slices have handled the       warp's miss whose line returns around
                 handled it. The late change disarms at          beats already delivered (``retire_path_quiet``  the end of the retirement.
                 ``retire_free``, and the slice installs the     high for 4 cycles).
                 stale line even with the ECO.
=====  ========  ==============================================  ==============================================  ========================================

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

DR-8 stays an erratum of the frozen design until the ECO lands (the interface
specification, section 8.1). The frozen design's testbench avoids the case,
and the ECO's bench case lands with the ECO patch.

The ports offer no way to write a program table entry with wrong check bits,
because an entry write always computes new ones. The ECC cases of DR-4 and
``test=errors`` are therefore covered at the top only if the testbench finds
another legal way to corrupt an entry. Otherwise they stay uncovered there and
are listed as such in the verification plan.
