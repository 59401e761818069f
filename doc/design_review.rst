Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan and the requirements
alone. Each row is a failing case that was shown against the plan, with the fix
that the specification now carries and the testbench run or flow check that
covers it. Run names are the testbench's ``+test=`` arguments.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The scaler sends current rows late or pauses. Motion compensation never
       stalls, so up to eight prediction rows have nowhere to wait.
     - high
     - An 8-row compensated-row FIFO, window reads issued against its credits,
       ``cur_ready`` driven from it.
     - ``late_cur``, ``stalls``
   * - 2
     - ``filt_ready`` is low for 20 to 40 cycles inside block k. Blocks k+1 and
       k+2 finish their energy and overwrite the one weight register, so block k
       is blended with another block's weight.
     - high
     - A weight stored with each blend-buffer slot and loaded when the blend of
       that slot starts, with a bypass when nothing waits.
     - ``filt_hold`` (blocks of alternating class)
   * - 3
     - At each row change the last block pair holds three slots and block 0 of
       the next row needs three groups, so 64 beats arrive with no block running
       (17.27 cycles a block on a 3,840-sample plane).
     - high
     - Only groups that hold picture columns are fetched, columns are clamped by
       the aligner, slots rotate by the row's group count, and the fill follows
       the last reader row by row.
     - ``workload`` (``FIGURE block_cycles``), ``edges`` (range ends at both
       picture edges, odd block count, partial last group)
   * - 4
     - At 8 lanes current rows accepted ahead of their prediction fill the skid
       buffer, and the last row waits 3 to 4 cycles: about 19 cycles of latency
       against 15.
     - high
     - ``cur_ready`` is high only when the row can enter the difference stage in
       the next cycle. The difference, squarer and tree stay 16 wide at 8 lanes.
     - ``workload`` (``FIGURE latency_cycles``)
   * - 5
     - A gated register with a reset value (weight table, counters) sees no edge
       during a core reset, so a written weight survives the reset.
     - high
     - Each gate's enable flop is loaded with the next enable or the reset.
     - ``resets`` (table written, core reset in mid-traffic, pass-through
       checked), gate-level runs from random and all-ones starts
   * - 6
     - ``rst_n`` falls between edges while a transfer is under way, and the
       ready flop clears only at the next edge, so a transfer completes into
       logic in reset. ``reg_ack`` stays up to 5 ns after ``cfg_rst_n`` falls.
     - high
     - Every ready, valid and acknowledge output is ANDed with its domain's
       reset.
     - ``resets`` (assertion that no such output is high in reset)
   * - 7
     - Reserved M7 tracks are 0.192 um apart and a wide M7 wire needs 0.072 um
       of spacing, so wide straps leave M5 alone for the wires over the window
       SRAMs.
     - medium
     - Single-track M7 straps at a set pitch, V6 cuts at a set pitch, reserved
       tracks blocked for the router and open in the LEF, IR drop fed at the
       top's M8 crossings.
     - Floorplan check in CI, ``signoff`` ir
   * - 8
     - The core is sized from the synthesized netlist and then every flop grows
       in the scan swap, so placement starts near 56% instead of 53%.
     - medium
     - The core is sized with every flop counted at its scan flop's area.
     - Floorplan check in CI (starting utilization)
   * - 9
     - The fill may overwrite a group once every admitted block has read it, but
       a block whose descriptor is late is not admitted yet. Block 3 of a
       3,840-sample row, arriving late with ``ix = -32``, needs group 0 after
       group 4 has replaced it, and either reads wrong samples or hangs.
     - high
     - The fill counts blocks by position: group ``g`` waits for block
       ``2g + 3`` (or the row's last block) whether or not its descriptor has
       arrived.
     - ``fetch`` (fetch running ahead, one descriptor held back for over 100
       cycles, fetch started long before the first descriptor)
   * - 10
     - Admission checks only the first rows of a block. If the fetch fabric
       pauses, a later window read takes the old group's samples with no error.
     - high
     - Every window read checks its own row in every slot that it uses.
     - ``fetch`` (``fetch_valid`` dropped for 10 to 20 cycles inside groups)
   * - 11
     - With an asynchronously cleared reset synchronizer, ``cur_ready`` and the
       other ready and valid outputs fall at any time after ``rst_n`` falls,
       inside the setup window of a running neighbour, which may then lose a
       row or go metastable. The bound on the arc does not fix its arrival.
     - medium
     - The synchronizers have no asynchronous clear, so reset is asserted on a
       clock edge and the outputs are ordinary timed paths.
     - ``resets`` (assertion that ready, valid and acknowledge outputs change
       only on their clock's edges, with resets falling at random phases),
       ``signoff`` timing of the clocked paths
   * - 12
     - A clock gate forced open by the reset passes one more edge after the
       release, when the gated registers already see the reset gone, so all
       weight entries load the write bus instead of 256.
     - high
     - Registers and output ANDs take the reset delayed by one flop, and only
       the enable flops take the undelayed one.
     - ``resets`` (pass-through after a core reset with a written table)
   * - 13
     - A register-port reset during a write clears the requester's address and
       data while the core, which has already seen the request, still performs
       the write, so another register is changed.
     - high
     - Address, write flag and data are captured in flops without reset when the
       request is taken and stay frozen until the access is over.
     - ``resets`` (``cfg_rst_n`` at four phases of each cycle of a write, the
       requester dropping its request and driving a write to a decoy register at
       once; the target then reads its old or new value and the decoy is
       untouched)
   * - 14
     - Widths and weights written for the next transcode reach an unknown number
       of blocks still in flight, so their output cannot match the model.
     - medium
     - ``STATUS.busy`` shows blocks in flight. Widths and weights are written
       only while it is low, and the next transcode's descriptors follow.
     - ``regs`` (busy, and a weight write during traffic to an unused entry)

Review of run 6
---------------

Run 6 was read back after its sign-off, from its reports, constraints and flow
scripts. Each row is a fault found there, with its fix and the run that covers
it. Run 7 is the first run of the whole flow from an empty build folder after
these fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The reset ports had an input delay of 470 ps at the mean clock arrival
       and also ``set_max_delay 941 -ignore_clock_latency``, so the wire to the
       first synchronizer flop was left about 103 ps at SS. Shift-mode hold
       repair, which had no such bound, put delay cells on those wires, and a
       last flow stage swapped two of them by instance name.
     - high
     - Both modes treat the reset pins alike: the port budget bounds the wire
       as for any input, and only the hold check is dropped, because the pins
       are asynchronous. The proof ``mctf_reset_sync`` shows that a first stage
       taking the pin one edge late moves the reset by one edge and no more.
       The swap stage is gone.
     - ``make prove``, run 7 ``signoff`` timing (reset paths in both modes)
   * - 16
     - The clock tree was built with the tool's defaults. Its H-tree stopped at
       15 sinks a branch and joined them by one net across half the die, so
       ``clkbuf_leaf_7_clk_regs/A`` saw 237 ps of slew at SS, a quarter of the
       period.
     - high
     - A clock-path transition limit of 90 ps in both SDCs, sink clusters of at
       most 10 flops within 25 um, and a repair after the tree that resizes or
       splits every clock net over the target. ``make own-checks`` reads the
       slew at every pin of the tree at each corner and mode of the final
       layout.
     - run 7, ``check-clock-slew``
   * - 17
     - The core was sized at 1.5:1 and equal margins were added, so the die,
       which is the outline that the top sees, was 1.481:1.
     - low
     - The die is sized at 1.5:1 around the core that 53% utilization needs,
       rounded down to whole rows.
     - floorplan check in ``make check``, ``die_area_um2`` in run 7's sign-off
   * - 18
     - The sign-off configuration listed the energy unit's and aligner's
       register arrays as retimed, which they are not, so they were compared
       only through random runs.
     - medium
     - The list names only the three ``u_energy`` arrays that synthesis
       renames by flat position, and its comment names the constant bits that
       synthesis removes and why. Mapping the arrays before synthesis kept the
       names but grew the netlist by 0.7%, past the outline's area.
     - run 7 ``signoff`` ``rtl`` with the long list, and ``--only rtl`` on run
       7's database with the short one
   * - 19
     - The README said "signed off" for a database that was built stage by
       stage over several sessions, and gave about 46,000 cells where 51,152
       were placed.
     - low
     - The README names the run and commit of its figures, and says "signed
       off" only for a whole clean run that ended ``SIGNOFF PASS``.
     - run 7 record

   * - 20
     - Run 7's clock-net repair split a net whose driver was the largest buffer
       by a buffer after the driver, 41 ps at SS, so the registers behind it
       became the latest port registers (48.7 ps from the mean against
       47.05 ps), and the route moved the arrivals apart by 8 ps more than the
       global route's estimate.
     - high
     - The repair after the tree copies the driver onto its own input net for
       the far half of the loads; the routed ECO moves each port register more
       than 38 ps from the mean to a leaf net of its branch near the mean.
     - run 8: port skew 33.5 ps at SS in the flow's report
   * - 21
     - Register clock pins were repaired against the same target as buffer
       inputs (78 ps at SS), while sign-off holds them to 60 ps at TT, and one
       read 78.2 ps in run 7.
     - medium
     - A target of its own for register clock pins: 55 ps at SS with placement
       parasitics, 60 ps with the global route's.
     - run 8: 57.8 ps at SS in the flow's report; ``check-clock-slew`` 74.3 ps
       worst pin
   * - 22
     - The routed ECO mended setup to +5 ps, and the route of the whole block
       after it took 11 ps, leaving -6.2 ps at sign-off in run 7.
     - medium
     - The routed ECO repairs setup to +15 ps.
     - run 8: +10.6 ps after the route, ``slack`` passed
   * - 23
     - Seven scan-enable pins were 3 ps over the fast corner's 320 ps in run 7.
     - low
     - ``repair_design`` keeps a 10% margin at the tree and the global route.
     - run 8: 35 pins over at SS after the ECO's route (row 24); run 9:
       ``electrical`` passed
   * - 24
     - A net of 106 loads (``net7478``) had its buffer about 28 um from them;
       the global route's estimate kept it under the limit less 10%, and the
       routed wires took the far pins to 340 ps against 320 ps in run 8.
     - medium
     - The routed ECO repairs slew and capacitance with the extracted
       parasitics before setup repair.
     - run 9: 186 ps at those pins, ``electrical`` passed
   * - 25
     - That repair kept the 10% margin of the stages before routing, and in
       run 9 buffered a net that met the limit on a path that setup repair
       then timed by wire-load model: setup missed by 0.133 ps at SS.
     - medium
     - The routed ECO repairs against the Liberty limits alone.
     - run 10: one buffer, on ``net7478``; ``electrical`` passed (worst pin
       309 ps against 320 ps)
   * - 26
     - Without the margin, that one buffer on ``net7478`` left the far loads
       slow after the route; setup repair had timed the new net by wire-load
       model at +16.7 ps, and run 10's route left -17.6 ps at SS
       (``u_mc.align_samples_q[101]_reg/D``).
     - medium
     - A last stage on the routed ECO's database swaps cells on the worst
       paths to SLVT with that database's extracted parasitics; an SLVT cell
       has its LVT twin's outline and pins, so no wire changes
       (``flow/eco_vt.tcl``).
     - run 10: 5 swaps, setup +8.147 ps at SS, ``slack`` passed
   * - 27
     - The Liberty models left out the OCV derates and timed output hold by
       the latest path: optimistic by up to 30.7 ps at the inputs and
       194.2 ps on output hold at SS in run 9's views.
     - medium
     - Each model is moved to the block's derated figures, with a second
       model of the earliest paths for hold (``flow/timing_model.py``).
     - run 10: ``make check-view-models`` within 3.7 ps over 192
       figures
   * - 28
     - The routed ECO judged slew with the first route's parasitics and found
       no violation; its whole-block route then gave ``net5736`` (a BUFx10 with
       99 loads) longer wires, and 22 pins read up to 327.4 ps against 320 ps
       at FF in run 12.
     - medium
     - A stage after the ECO route judges slew and capacitance at both corners
       with the routed result's own extracted parasitics, buffers a net over a
       limit and routes only the changed nets (``flow/eco_slew.tcl``).
     - run 13: one BUFx24 in front of 75 of ``net5736``'s loads, two nets
       routed again; ``electrical`` passed (worst slew 317.3 ps at FF, on a
       scan-enable pin); run 14, from an empty build folder, the same

Run 7 passed the sign-off checks that cover rows 15, 17 and 18 (``sdc``,
``constrained``, ``exceptions``, ``goals`` and ``rtl``). It did not close row
16: two leaf nets of the window's skid clock trees read 97 to 100 ps, one clock
pin 78.2 ps at TT, and the port skew 48.7 ps. Runs 8 and 9 closed row 16:
``clocks`` passed on both, with the worst clock-tree pin at 74.3 and 78.1 ps
against 90 ps in the own check.
