Ivanhoe-MCTF specification
==========================

Ivanhoe-MCTF is the in-loop motion-compensated temporal filter of a set-top
transcoding chip. For each 16 x 16 block of the current picture it forms a
bilinear quarter-sample prediction from the previous filtered picture, measures
how well the prediction matches, looks up a blend weight from that energy and
the block's quantizer, and blends the current block toward the prediction. The
filtered block becomes the re-encoder's reference for the next picture, so the
output is bit-exact with the reference model (``model/mctf.py``). The chip
has one instance, shared by all of its transcodes.

The block is hardened flat as one ASAP7 macro, ``mctf``, with a core clock
``clk`` of 1.0625 GHz (0.941 ns) at the slow corner (SS, 0.63 V, 100 C) and a
register-port clock ``cfg_clk`` of 200 MHz. It holds ten SRAM macros and about
52,000 standard cells. There is one level, so no timing has to be budgeted
across a hierarchy: every path is timed flat in one database.

The RTL is frozen. After the freeze an RTL change needs a reason from a report,
a review or a failing test, and the change and its reason go into the run
records.

What is seen at the ports and registers, the filter function, the descriptor,
the fetch stream, the resets and the order of requests that meet are in the
Ivanhoe-MCTF interface document. This page explains how the block is built.

Data flow
---------

Data moves from west to east. A descriptor enters the 4-deep descriptor queue
(``mctf_desc``). The fetch fabric fills the window (``mctf_window``) from the
north with the reference rows of the current block row. When a block is
admitted, motion compensation (``mctf_mc``) reads 17 window rows, one a cycle,
and turns them into 16 prediction rows, which wait in the compensated-row FIFO.
Each current row is accepted only when its prediction row is at the FIFO head,
and the pair moves into the energy unit (``mctf_energy``) and, in the same
cycle, into the blend buffer (``mctf_blend_buffer``). After the sixteenth row the
energy unit has the block's sum of squared differences, the strength unit
(``mctf_strength``) turns it into a weight, and the blend unit (``mctf_blend``)
reads the block back from the blend buffer and writes filtered rows to the east
port. One statistics record per block goes into a bank of ``mctf_stats`` and
streams out, a block row at a time. The register port (``mctf_regs``) runs on
``cfg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Macros
     - Job
   * - ``mctf_desc``
     -
     - Descriptor queue, admission, block information for later stages
   * - ``mctf_window``
     - 4 x fakeregfile_128x64
     - Window storage, fill rule, read rule, framing check
   * - ``mctf_mc``
     -
     - Aligner with column clamping, horizontal and vertical lanes,
       compensated-row FIFO, current-row port
   * - ``mctf_energy``
     -
     - Differences, squarers, adder tree, block sum, energy class
   * - ``mctf_strength``
     -
     - 64 x 9-bit weight table in flops, lookup
   * - ``mctf_blend_buffer``
     - 4 x fakeregfile_64x64
     - Four block slots of current and predicted rows, one weight per slot
   * - ``mctf_blend``
     -
     - Blend lanes, output FIFO, filtered-row port
   * - ``mctf_stats``
     - 2 x fakeram7_256x32
     - Record banks, statistics port
   * - ``mctf_regs``
     -
     - Register port, crossing to the core, widths, status

SRAMs, clock gates and synchronizers sit behind wrappers (``mctf_sram_*``,
``mctf_clock_gate``, ``mctf_sync``, ``mctf_reset_sync``). The kit ships no usable
Verilog for the three macro types, so ``macros/`` holds our own behavioural
models with the pins of the kit's LEF.

Lanes
-----

``LANES`` in ``mctf_pkg`` sets the number of motion-compensation and blend lanes.
We plan 16 and accept 8. At 16 lanes a block takes 17 cycles, one window row a
cycle. At 8 lanes each row is read once and processed in two halves, so a block
takes 34 cycles. The chip's peak load is eight 4Kp60 4:2:0 streams, which is
``8 x 60 x 3840 x 2160 x 1.5 / 256 = 23.3 M`` blocks a second. At 8 lanes the
block manages ``1.0625 GHz / 34 = 31.3 M`` blocks a second, so even the smaller
count covers the peak with a third to spare. The difference, squarer and adder tree stay 16
wide at both counts, so the latency budget holds at 8 lanes too.

Window
------

The window holds a 32-row by 128-sample piece of the previous filtered picture in
four column groups (slots) of 32 samples. Group ``g`` of a block row is picture
columns ``32 g`` to ``32 g + 31``. SRAM ``k`` holds samples ``8k`` to ``8k + 7``
of each group row at address ``{slot, row}``, so one fetch beat writes one word
into each SRAM, and any four consecutive 8-sample words of a row come from four
different SRAMs.

Block ``bx`` needs columns ``16 bx + ix`` to ``16 bx + ix + 16``. With ``ix`` in
-32..31 these always lie in groups ``(bx >> 1) - 1`` to ``(bx >> 1) + 1``, clamped
to the picture, so three slots are read while the fourth fills. Group ``g`` is
therefore read by blocks ``2g - 2`` to ``2g + 3`` only.

Slots rotate. Group ``g`` of a block row goes to slot ``(base + g) mod 4``. The
first block row after reset has ``base = 0``, and each block row's base is the
previous one's plus its group count, modulo 4. The rotation puts group 0 of the
next block row into the slot of the oldest group of the current one, so the row
change needs no gap for any width.

Each slot keeps a tag for the group being filled (valid for rows below the fill
pointer), a tag for the group it replaces (valid for rows at or above the
pointer), and the fill pointer. A tag holds the group number and the block-row
parity.

**Fill rule.** A fetch beat for row ``p`` of a slot is written only when every
block that can still read the old group's row ``p`` has read it. Blocks are
counted by position, not by descriptor. The last block of a row that can read
group ``g`` is block ``2g + 3``, or the last block of the row if that comes
first. So the beat waits until the reader (the block being read, or the next
block expected) is past block ``2g + 3``, or is that block or the row's last
block and has passed row ``p`` or does not read group ``g``. A block whose
descriptor has not arrived yet therefore keeps its groups, which settles the case
of a late descriptor after block 2 of a 3,840-sample row (group 4 would otherwise
overwrite group 0, which block 3 may need). After the last block of a block row
has been read, the tags of that row are dropped.

**Read rule.** Every window read checks that its row is filled, in each slot that
it uses, by a beat written in an earlier cycle. It is not enough to check the
first rows at admission: if the fetch fabric pauses while a block is being read,
the reads wait instead of taking the old group's samples.

**Start rule.** A block's first read also waits until group ``(bx >> 1) + 1``
of its row is complete, or the fill has moved on to the next block row. Without
it the first blocks of a stream start as soon as their first rows are in, then
wait on the fill row by row, and a 3,840-sample row takes 17.04 cycles a block
instead of 17. In steady state the rule never waits. Motion compensation keeps
two parameter sets and takes the next block two reads before the current one
ends, so blocks follow each other with no gap.

**Timing of the fill.** The fill of group ``G + 2`` follows block ``2G - 1`` row
by row and then runs during blocks ``2G`` and ``2G + 1``, 32 beats in 34 cycles at
16 lanes. The fetch port must therefore run at 32 beats per 34 cycles, and the
sustained testbench run feeds it without gaps. At a row change with an even
block count the next row's groups 0 and 1 fill during the last four blocks. With
an odd block count, group 1 of the next row follows the second to last block, so
the last block and the next row's block 0 overlap with that fill row by row and
no gap appears when the fetch fabric keeps up.

Motion compensation
-------------------

At admission the block's clamped start column, word base and the 17 sample
selects are computed once. Each read then takes up to three consecutive words,
and a 24-to-1 multiplexer per sample picks the 17 samples, which already holds
the edge extension at both picture edges. The horizontal lanes form
``(4 - fx) A(j) + fx A(j + 1)`` and the vertical lanes combine that with the
previous row's value. The first of the 17 reads only primes the vertical lanes.

Prediction rows enter an 8-row FIFO, and a read that will produce a row is issued
only against a free FIFO entry. ``cur_ready`` is high only when the prediction
row for the next current row will be at the FIFO head in the next cycle, so an
accepted current row never waits and a late current row never stalls the
prediction. The FIFO lets the prediction run up to eight rows ahead of late
current rows.

Energy, strength and blend
--------------------------

The energy unit registers the 16 differences, squares them in two stages, adds
the squares in a balanced tree of two stages and accumulates the block sum. The
class follows the block's last row by one cycle and the weight by one more. The
weight is stored with the block's blend-buffer slot, and the blend lanes load it
from there on the edge that registers the difference of the block's row 0. A
block that waits (``filt_ready`` low, or an earlier block still blending) is
therefore blended with its own weight, and a block that starts right behind
another cannot change the weight that the other block's last row still needs.
The blend unit reads row 0 in the cycle of the lookup, so no cycle is lost. The
lane copies of the weight are split into one register per group of four lanes
to limit the fan-out.

Each blend lane registers ``cur - mc``, then the product with the weight, then
the rounded, shifted and clamped result. Rows enter an output FIFO whose credits
the blend unit counts, so ``filt_ready`` reaches only the FIFO and its counter.

Latency
-------

The budget counts cycles from the cycle in which the last current row is
transferred to the first cycle in which the first filtered row is valid.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - 16 lanes
     - 8 lanes
   * - Input register and difference
     - 2
     - 2
   * - Squarer (two stages)
     - 2
     - 2
   * - Adder tree (two stages) and block sum
     - 3
     - 3
   * - Class, lookup and weight register
     - 2
     - 2
   * - Blend-buffer read (in parallel with the lookup)
     - 0
     - 0
   * - Blend difference, product, round and clamp
     - 3
     - 3
   * - Second half of the first filtered row
     - 0
     - 1
   * - Output register
     - 1
     - 1
   * - Total (limit 15)
     - 13
     - 14

The testbench measures 13 cycles at 16 lanes (``workload``, ``FIGURE
latency_cycles``) and at most 14 at 8 lanes (``pacing`` in the 8-lane build,
with current rows offered in every cycle after a held-back row).

Clocks and resets
-----------------

``clk`` is the one fast clock. ``cfg_clk`` clocks only the register port's
handshake and response flops. The register port crosses by a four-phase
handshake: the request level is synchronized into the core by two flops, the
core performs the access in one cycle, and the acknowledge level is synchronized
back. Address, write flag and write data cross as held data, captured in
``cfg_clk`` flops without reset when the request is taken and frozen until the
access is over, so a register-port reset during an access cannot change what the
core writes. Read data cross the same way in the other direction.

Each reset enters its domain through two plain flops and one more delay flop.
There is no flop with an asynchronous clear in the design, because no ASAP7 scan
flop has one and because an asynchronous assertion would drop ``cur_ready`` or
``filt_valid`` at an arbitrary time, inside the setup window of a neighbour that
is not being reset. Ready, valid and acknowledge outputs pass through an AND with
the delayed reset, so they fall and rise just after clock edges and are timed as
ordinary paths. The clock-gate enable flops take the undelayed reset, so every
gated register with a reset value sees one edge with its reset asserted. Without
that, the gate would pass one edge after release while the register's own reset
has already gone, and an entry of the weight table would load the write bus.

Clock tree
----------

``clk`` enters on the south edge. The tree builder gives the ungated clock two
trees, one to the 138 clock gates and one to the flops that no gate drives, and
each gated clock a tree of its own below its gate. Flops are clustered in groups
of at most 10 within 25 um, each group is driven by a BUFx12f, and the groups
are joined by an H-tree of BUFx4 to BUFx24 buffers. The builder stops an H-tree
branch at 15 sinks and joins them by one net, which on this die can span half
its width, so every clock net is repaired against a slew target after the tree
and again at the global route. The repair first sizes the net's driver up. Where
that driver is already the largest buffer, a copy of it on the same input net
takes the half of the loads farthest from it, so those loads keep their depth in
the tree; only a clock gate at its largest size gets a buffer after it. In run 7
such a buffer after a driver added 41 ps at SS to the registers behind it, and
they became the latest port registers of the block.
Each SRAM clock pin gets a BUFx6f of its own beside it, fed from the point of
the ungated tree whose arrival comes nearest to 50 ps ahead of the flops' mean,
because the SRAMs' typical view asks for 50 ps of hold on every input. The
``cfg_clk`` root is delayed by BUFx4 cells to within 15 ps of the mean latency
of ``clk`` at SS, so that paths between the two clocks meet hold in shift.

Every pin of the clock tree (buffers, gates, clock pins and the SRAM clock
pins) must have at most 90 ps of transition at every corner, which binds at SS.
The specification's limit at the registers' clock pins is 60 ps at TT. On run
6's tree the same pins read 1.2 to 1.5 times their TT transition at SS, so
60 ps at TT corresponds to 72 to 90 ps at SS, and 90 ps is also just under a
tenth of the period (94 ps). Both SDCs set the limit with
``set_max_transition 90 -clock_path``. The flow repairs against 78 ps at SS with
placement parasitics after the tree, and against 85 ps with global-route
parasitics, which read above the extracted wires (106 against 100 ps on the
worst net of run 7), while the placement estimate read 28% under them. Nets into
register clock pins are repaired against 55 ps (placement) and 60 ps (global
route) at those pins at SS, since the specification's 60 ps at TT binds there
and one such pin read 78.2 ps at TT in run 7.

The port budgets count from the mean clock arrival of ``clk``, so every
register on a port path must be clocked within 5% of the period (47.05 ps) of
that mean at every corner; SS binds. The tree is balanced on estimated clock
wires, and the route moves the arrivals apart (run 7: 40.3 ps at the global
route, 48.7 ps routed). The routed ECO therefore reads the extracted arrivals
and moves the clock pin of each port register more than 38 ps from the mean to
a leaf net of the same branch (the same clock gate, or none) within 40 um whose
registers arrive within 25 ps of the mean, or else to the net into its own leaf
buffer if that arrives within 25 ps. Timing repair and the route follow.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Level
     - Cells
     - Target at SS
   * - Root and H-tree
     - BUFx24 root, BUFx4 to BUFx24
     - 78 ps placed, 85 ps globally routed
   * - Leaf clusters
     - BUFx12f, 10 flops within 25 um
     - 78 ps placed, 85 ps globally routed; at register clock pins 55 ps
       placed, 60 ps globally routed
   * - Clock gates
     - ICGx1, larger where the repair needs it
     - 90 ps at the output
   * - SRAM feeds
     - BUFx6f at each SRAM clock pin
     - 90 ps
   * - ``cfg_clk`` root
     - BUFx4 delay cells
     - 90 ps

Clock gating and test
---------------------

Every register of eight bits or more sits behind a ``mctf_clock_gate`` whose
enable comes straight from a flop. Multiplier and squarer operands come from
gated registers, so they hold still in idle cycles and lanes. At least 90% of
the flops must sit behind clock gates, and SLVT cells may be at most 32% of the
cells (LVT is unrestricted). The flow swaps the
flops for scan flops and stitches eight chains by location. The reset and clock
synchronizers stay off the chains, and a chain that passes from one clock to the
other does so once, through a lockup latch.

Floorplan
---------

The die is 1.5 times as wide as it is tall, and the core inside it starts at 53.2%
utilization, counting the standard cells of the synthesized netlist with every
flop at its scan flop's area, plus the macros. The core keeps a margin of
2.176 um (34 M7 pitches) on the left and 2.16 um (8 rows) at the bottom and top,
and the right margin takes the rest of the die's width after the core is rounded
to whole sites. The die is rounded down to whole rows, so utilization starts at
53.2% or up to 0.3 points above it. At 53% the netlist below would round up to
407 rows and a die of 18,113.7 um2, over the outline of 18,100 um2 that was
frozen with the RTL, so the target is 53.2%.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Size
   * - Standard cells with scan flops, and macros
     - 6,228.8 + 2,762.1 um2
   * - Core needed at 53.2%
     - 16,900.2 um2
   * - Die height at 1.5:1 around that core
     - 109.758 um, rounded down to 406 rows: 109.620 um
   * - Die
     - 164.430 x 109.620 um (18,024.8 um2)
   * - Core
     - 390 rows by 2,964 sites: 160.056 x 105.300 um, 53.35% utilization

The window SRAMs stand against the north edge
in the west half as two facing pairs, with the fetch pins above them. The
blend-buffer SRAMs stand against the north edge in the east half, and the
statistics SRAMs against the south edge near the east corner. Current rows and
descriptors enter in the middle of the west edge, filtered rows and records
leave on the east edge, and the register port, clocks, resets and scan ports are
on the south edge. Signals route on M2 to M7. The top keeps every third M7 track
for its own buses, so those tracks carry nothing of ours.
