Verification
============

The block is checked against the reference model at its ports. The model
(``model/mctf.py``) states the filter function, the statistics record and the
fetch fabric's stream in plain Python, and ``model/make_cases.py`` writes the
test cases in ``tests/cases``, each with its expected filtered rows and
records. ``tests/test_model.py`` holds the model's own unit tests, including
the worked examples of the interface page and a rebuild of every case's window
from its fetch beats.

The testbench (``tb/mctf_tb.sv``) was written from the interface page alone.
It drives every port with its own random stream, compares every filtered row
and record in order, checks the valid/ready rules on every output and the
four-phase rules on the register port, and asserts that no ready, valid or
acknowledge output is high while its domain is in reset. A watchdog fails a run
that makes no progress for 5,000 cycles.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Run
     - Case
     - What it shows
   * - ``workload``
     - ``workload``
     - Sustained traffic over two block rows of a 3,840-sample plane, with
       ``FIGURE block_cycles``, ``lanes`` and ``latency_cycles``. Its activity
       gives the full-load power.
   * - ``idle``
     - none
     - Clocks running, no blocks, no output, ``busy`` low.
   * - ``one_in_eight``
     - ``small``
     - One block in eight block times, for the power ratio.
   * - ``stalls`` (seeds 1 and 2)
     - ``small``, ``edges``
     - Random gaps and ready drops on every port, and a ``stat_ready`` hold
       long enough that the row after next waits for its statistics bank.
   * - ``late_cur``
     - ``small``
     - Current rows every other cycle and with pauses of 10 to 30 cycles.
   * - ``filt_hold``
     - ``classes``
     - ``filt_ready`` held low for 20 to 40 cycles while later blocks of
       another class finish their energy.
   * - ``edges``
     - ``edges``
     - Vectors at both range ends at both picture edges, an odd block count, a
       partial last group, three planes with their own widths.
   * - ``fetch``
     - ``small``
     - Fetch far ahead of the descriptors, one descriptor held back for over
       100 cycles, and ``fetch_valid`` dropped inside groups.
   * - ``resets``
     - ``small``, ``small_default``
     - Each reset alone in mid-traffic, and both together with a width write
       in flight, ``cfg_rst_n`` at its minimum length and ``rst_n`` released
       one to 1.1 ``clk`` cycles after it, then every width and weight at its
       reset value. ``cfg_rst_n`` in each cycle of a register transfer, and
       accesses in the first cycle after each reset.
   * - ``regs``
     - ``classes``
     - Every register, ``busy``, ``BLOCKS``, a framing error and its clear,
       and a weight write during traffic to an entry that the traffic does not
       use.
   * - ``framing``
     - ``fetch_ahead``, ``classes``, ``width_change``, rows made in the bench
     - The width of a block row as read at its first block's admission, and
       ``fetch_error`` for a ``fetch_last`` that comes late, in seven cases
       with a core reset after each (see below).
   * - ``pacing`` (8 lanes)
     - ``small``
     - The last current row of block 0 held back for 100 cycles, then current
       rows offered in every cycle with ``filt_ready`` high. No two current
       rows may be taken on adjacent edges, and every block's latency must be
       at most 15 cycles. At 16 lanes the run fails at once.

The ``framing`` run goes through its cases in this order, and ``+part=NAME``
runs one of them alone. Each failure message names its case.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it shows
   * - ``fetch_ahead``
     - The 64 beats of a block row 64 wide are sent while ``WIDTH0`` still
       holds 3840. ``WIDTH0 = 64`` is then written, and ``STATUS`` must read 0
       after the write and after the row, whose output is compared.
   * - ``short_ahead``
     - Two groups of a row of ``classes`` (128 wide) with ``fetch_last`` on
       beat 63 are sent while ``WIDTH0`` is 64. ``WIDTH0 = 128`` is then
       written and the row's blocks sent, and ``fetch_error`` must rise.
   * - ``width_change``
     - A row of plane 3 at width 208. After blocks 0 to 4 have left and
       ``busy`` reads low, ``WIDTH3 = 2064`` is written. Blocks 5 to 12 must
       still come out as at width 208, including block 12, whose vector reads
       columns 204 to 220 and so needs column 207 in place of 208 to 220.
   * - ``wide_late_1``, ``wide_late_7``, ``wide_late_25``
     - A row at width 4096 (128 groups) with ``fetch_last`` 1, 7 or 25 beats
       after the last beat of group 127, and current rows offered with a
       probability of 0.3. ``fetch_error`` must rise.
   * - ``narrow_late_284``
     - A row at width 160 with ``fetch_last`` 284 beats late, about nine groups.
       ``fetch_error`` must rise.

Where ``fetch_error`` must rise, the run reads ``STATUS`` until it does. It fails
after 2,000 cycles without a transfer, which is before the watchdog, or when
the case's traffic should long have finished.

These cases have known limits. The three ``wide_late`` cases raise
``fetch_error`` in the same cycle, when group 127 is filled, because the beats
after it are never used, and the slot base that a wrapped group count would
move cannot be seen at the ports once the output is undefined. ``fetch_ahead``
and ``short_ahead`` report how many beats were taken ahead of the descriptors
but do not require it, since taking fewer is legal, so a block that took fewer
would pass them without meeting the fault. After a framing error only the
``fetch_error`` bit is checked, not ``busy``.

The sign-off bench cannot set ``LANES``. ``make bench-lanes8``
(``scripts/lanes8.mk``, part of ``make check``) copies the package with
``LANES = 8`` into ``build/lanes8``, builds the bench with it and runs
``pacing`` and ``workload`` there. It takes the clock gate's model from
``formal/``. Those runs are outside the sign-off bench, so coverage and mutants
do not count them.

Every run starts from both resets, and releases ``rst_n`` between 1.05 and 1.95
``clk`` periods after ``cfg_rst_n``, as the interface page asks whenever both
pins are low.
Every run that finishes a case reads ``STATUS`` afterwards and fails unless it
is zero. Every run also fails if a ready, valid or acknowledge output changes
other than on an edge of its own clock.

The review cases were each shown to fail the bench on a copy of the design with
the plan's original rule put back: a fill that may overwrite while the reader
waits for a descriptor hangs the ``fetch`` run, a window that checks only a
block's first read trips the SRAM model's same-word assertion in ``stalls``, a
reset synchronizer with an asynchronous clear fails the edge assertion in
``resets``, clock-gate enables released together with the registers' reset
leave a weight at 0 instead of 256 in ``resets``, and a register port that
passes ``reg_addr`` and ``reg_wdata`` straight to the core writes the decoy
register in ``resets``.

Mutants and coverage
--------------------

``make function`` runs ``signoff``'s lock, design, bench, coverage and mutant
checks. The first draw after the bench passed left two survivors.

- ``'fetched & ~admitted'`` inverted for the odd block rows in the framing
  check of ``mctf_window``. From a zero start it raises ``fetch_error`` on clean
  traffic, which the bench now catches by reading ``STATUS`` after every clean
  case. From an all-ones start, as the mutant check runs it, it instead never
  checks an odd row at all, and the bench's only framing error was a mid-group
  ``fetch_last`` in an even row. The ``regs`` run now also sends an odd block
  row one group short and requires ``fetch_error``, which fails on this mutant
  from either start.
- ``'~read_first'`` stuck at 0 in the start rule of ``mctf_window``. This
  applies the start rule to every read of a block instead of its first. Within
  a block row the filled group count only grows, so once a block's first read
  has passed the rule every later read of that block passes it too, and the
  fill moving on to the next row passes it as well. We found no input that
  tells the two apart and take the mutant as equivalent. It stays listed here.
- Bit 1 of a constant inverted in a Yosys ``$memwr_v2`` of ``u_window.pointer_q``
  (survivor 20 in the whole sign-off run of run 3, a draw that the earlier runs
  did not make). Yosys turns the reset and fill assignments of each slot's
  pointer into two write ports, and the constant is the data of slot 3's reset
  port (pin ``DATA``, bit 1 of 6), so slot 3's row pointer resets to 2 instead
  of 0. The mutant is equivalent. A pointer is only compared while one of its
  slot's tags is valid, reset clears both tags, and a new tag becomes valid on
  the same edge as the fill's write of row 0, which sets the pointer to 1. A
  copy of ``mctf_window`` with this reset value passed all eleven runs from zero,
  all-ones and random starts. We then proved a miter of ``mctf_window`` against
  that copy with sby (``abc pdr``), from an all-zero and from an all-ones start,
  with ``rst`` and every other input free. The register files were stubbed and
  their pins compared along with the outputs, and the seven clock gates were
  taken as clock enables. The same miter with slot 3's fill write one row ahead
  fails at step 365, so it does see the pointer. In one ``make function`` run
  ``signoff``'s own proof settled the mutant as equivalent, after 11.5 s of its
  13 s CPU allowance. In the whole sign-off run of run 5 it is listed as a
  survivor again, and its proof logs from that run are empty; the whole run of
  run 6 lists it as a survivor too (its proof logs were not read). The miter was run
  on a scratch copy and is not kept under ``formal/``.

Own checks
----------

The sign-off command does not measure a few of the specification's targets.
The project's own scripts cover them: the floorplan check
(``scripts/check_floorplan.py``: starting utilization, keep-outs, pin sides,
macro orientation, routing layers, reserved M7 tracks and scan chains), and the
flow's ``flow/check.tcl`` (SDC names, constrained endpoints, legal macros,
connected supplies). The floorplan check also fails on a net that takes a
port's name without being on that port, which a written netlist would join to
the port; run 2's placed database had one (``scan_out[0]``, a constant net on 21
pins) and fails it. ``flow/check_faults.py`` plants one fault per check in a
copy of the database or settings and requires each check to fail.

The clock slew check (``make check-clock-slew``, ``scripts/clock_slew.py``)
reads the slew at every pin of the clock network in both modes at SS, TT and
FF, and compares it with the clock-path limit that the mode's SDC sets with
``set_max_transition -clock_path``. Each mode and corner gets an OpenSTA
session of its own, because with several corners loaded the timer can mix
their delays, and all six sessions read one SPEF extracted from the final
database. We walk the network from the clock ports through wires and
combinational arcs (buffers, inverters, muxes and the clock gates' CLK to GCLK
arc) to the register, latch and SRAM clock pins, and the walk must reach the
same pins as the timer's own clock network. The check fails on a pin over the
limit, on an SDC that sets no limit, and on a session that fails or reads no
pins. Its report (``build/own_static/clock_slew.txt``) gives the worst slew of
each mode and corner and of each level of the tree, and lists every pin over
the limit. Note that ``report_check_types -max_slew -violators`` is no
substitute: on run 6's database in the functional mode at SS, with a 90 ps
limit, it listed no violator while ``clkbuf_leaf_7_clk_regs/A`` was at 236.9 ps.

``scripts/own_faults.py`` (target ``own-check-faults`` in ``scripts/faults.mk``)
does the same for the checks of ``scripts/static.mk`` and ``scripts/sim.mk``.
It plants fifteen faults in copies of the final database, the synthesized
netlist, the sources table, the activity files, the proof references and the
reset synchronizer, and each check must fail with the text that names its
fault. For the clock slew check, the tree buffer that drives the most flops
becomes a hold buffer (HB1xp67), and the check must report register clock pins
over the limit at SS in the functional mode. It starts from the activity files
and SPEF that ``own-checks`` left, so it runs after them. On run 4's outputs the
first twelve were caught in about five minutes, with one thread for each check.
The clock slew fault alone took 337 s on run 6's database, its six sessions
running one after another. The table with one feed point moved passed
``ir-sources`` at first: the check wrote the new table over it and passed,
although the sign-off's IR run had already read the old one. It now fails
whenever the table that it writes differs from the one that it finds.

Proofs
~~~~~~

``make prove`` runs the sby proofs in ``formal/``. Two of them are arithmetic:
a blend lane against the plain blend formula, by k-induction with z3, and the
energy unit's squares and row sums against a plain sum of squares, as a bounded
run of ABC from an arbitrary state. The third backs the hold exception on the
reset ports.

``rst_n`` and ``cfg_rst_n`` are asynchronous, so the constraints drop the hold
check from them into the first synchronizer flop, and only the setup side of
that path is timed. The first flop may then take a change of the pin one edge
late, or go metastable and settle to either level.
``formal/mctf_reset_sync_check.sv`` drives two copies of ``mctf_reset_sync``
from the same pin. The nominal copy takes every change on the first edge after
it. The late copy takes the old level instead whenever a free input asks for it,
on any edge. ABC's PDR proves the following for every pin waveform and every
choice of the free input, from any start state, in about 3 s.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Property
     - Nominal copy
     - Late copy
   * - ``rst_gate`` asserted or released, edges after the pin changes
     - 2nd
     - 2nd or 3rd
   * - ``rst`` asserted or released, edges after the pin changes
     - 3rd
     - 3rd or 4th
   * - Cycles of ``rst`` and of ``rst_gate`` for a pin low on n edges
     - n
     - at least n - 1

At every cycle the late copy's ``rst`` and ``rst_gate`` equal the nominal
copy's, or the nominal copy's of one cycle earlier. A late first stage
therefore moves a reset edge by one clock edge and never adds, splits or
inverts a pulse. A pin held low for the 8 ``clk`` cycles that the interface
page asks for is low on at least 8 edges, so ``rst`` lasts at least 7 cycles,
and the 4 ``cfg_clk`` cycles of ``cfg_rst_n`` give at least 3. A third copy
with ``test_mode`` free shows that the outputs follow the pin without a clock
while ``test_mode`` is high, and match the nominal copy while it is low. The
proof fails when one flop is removed from a copy of the synchronizer, and when
the checker allows the late copy no lag, both planted by
``scripts/own_faults.py``.

The proof is a cycle model of the RTL module, which both domains use. It has
no analog model of metastability. It assumes that a metastable first flop
settles within one clock period, before the second flop samples it, which is
what the two-flop synchronizer is there for, and no failure rate is computed.
The wire from the pin to the first flop is left to its setup constraint.

Power-up order
~~~~~~~~~~~~~~

Four-state netlist runs of the bench, with its first power-up releasing
``rst_n`` before ``cfg_rst_n``, ended with every width and weight unknown: the
core left reset first and synchronized the register request's unknown
power-up level, so an access with unknown address and data could be performed.
In silicon the same order could perform a write that nobody asked for. The
interface page asks that ``rst_n`` stay low for at least one ``clk`` cycle
after ``cfg_rst_n`` has risen whenever both pins are low, and the bench follows
it. The four-state reset check
(``make check-reset-x``) still releases ``rst_n`` first, at both minimum
lengths with no register request, and its control outputs are known after the
release on the RTL and on the synthesized netlist. No RTL was changed for it.
