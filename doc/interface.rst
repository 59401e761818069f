Ivanhoe-MCTF interface
======================

This page gives what is seen at the ports and registers of ``mctf``, in enough
detail to verify the block from it. Every interface but the register port runs
on ``clk``. Every number that a testbench needs is given here once.

Conventions
-----------

Every streaming interface is valid/ready. A transfer happens on a rising edge of
``clk`` with valid and ready both high. Each ready and each valid output of the
block comes straight from a flop (gated only by the reset, see `Resets`_), so an
outside device can sample it early in the cycle. Valid, once raised by the
sender, is expected to stay high until the transfer, with the data held; the
block itself keeps that rule on its outputs. A sender raises valid without
waiting for ready. Between block rows, ``fetch_ready`` rises only after
``fetch_valid``. Sample ``i`` of a 128-bit row lies in bits ``[8i+7:8i]``, and
sample ``i`` of a 256-bit fetch beat likewise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0625 GHz (0.941 ns).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to everything.
   * - ``cfg_clk``
     - in
     - 1
     - Register-port clock, at most 200 MHz, asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - Register-port reset, active low.
   * - ``cur_valid``, ``cur_ready``, ``cur_data``
     - in, out, in
     - 1, 1, 128
     - Current rows, 16 samples each, 16 rows per block from the top row down.
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 64
     - Block descriptors, one per block.
   * - ``fetch_valid``, ``fetch_ready``, ``fetch_data``, ``fetch_last``
     - in, out, in, in
     - 1, 1, 256, 1
     - Window fetch beats, 32 samples of one row each.
   * - ``filt_valid``, ``filt_ready``, ``filt_data``
     - out, in, out
     - 1, 1, 128
     - Filtered rows, in the same order as the current rows.
   * - ``stat_valid``, ``stat_ready``, ``stat_data``
     - out, in, out
     - 1, 1, 32
     - Statistics records, one per block, a block row at a time.
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - Register request on ``cfg_clk``.
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - Register acknowledge and read data on ``cfg_clk``.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable and test mode. Both low in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains. ``scan_out`` is low in functional use until the chains are
       stitched by the flow.

Descriptor
----------

Each block is announced by one descriptor. Reserved bits must be zero and are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Field
     - Bits
     - Meaning
   * - ``mv_x``
     - [7:0]
     - Horizontal vector in quarter samples, two's complement (-128 to 127).
   * - ``mv_y``
     - [13:8]
     - Vertical vector in quarter samples, two's complement (-32 to 31).
   * - ``plane``
     - [15:14]
     - Plane number, which selects the width register.
   * - ``bx``
     - [23:16]
     - Block column. The block's left sample is column ``x0 = 16 bx``.
   * - ``by``
     - [31:24]
     - Block row. It is carried for the fetch fabric and not used inside.
   * - ``qp``
     - [37:32]
     - Quantizer, 0 to 63.
   * - ``last_in_row``
     - [38]
     - Set on the last block of a block row.
   * - reserved
     - [63:39]
     - Zero.

The integer vector is ``ix = mv_x >>> 2`` (-32 to 31) and ``iy = mv_y >>> 2``
(-8 to 7). The fractions are ``fx = mv_x & 3`` and ``fy = mv_y & 3``.

A block row is the run of descriptors up to and including one with
``last_in_row`` set. Within a block row the blocks must come with ``bx = 0, 1,
..., NB - 1`` where ``NB = W / 16`` and ``W`` is the width of the descriptor's
plane, and only block ``NB - 1`` has ``last_in_row`` set. All blocks of a block
row have the same plane and the same ``by``. Block rows may follow in any order of planes and rows,
as long as the fetch stream follows the same order.

Filter function
---------------

The block filters the 16 x 16 current block ``cur`` against a prediction ``mc``
taken from the previous filtered picture ``ref`` (``W`` wide) at the vector. For
``i`` and ``j`` in 0..15 (row and column of the block):

.. code-block:: text

   A(r, c) = ref[16 by + iy + r][clamp(16 bx + ix + c, 0, W - 1)]     r in 0..16, c in 0..16
   h(r, j) = (4 - fx) * A(r, j) + fx * A(r, j + 1)
   mc(i, j) = ((4 - fy) * h(i, j) + fy * h(i + 1, j) + 8) >> 4
   d(i, j) = cur(i, j) - mc(i, j)
   ssd = sum of d(i, j)^2 over the block          (24 bits)
   mean = ssd >> 8                                (16 bits)
   class = 0 if mean < 2, else min(7, floor(log2(mean)))
   w = WEIGHT[8 * class + (qp >> 3)]              (9 bits, 0 to 511)
   out(i, j) = clamp(mc(i, j) + ((w * d(i, j) + 128) >>> 8), 0, 255)

The shift ``>>>`` is arithmetic, so it rounds toward minus infinity. Rows of
``ref`` above and below the picture are edge-extended by the fetch fabric, which
repeats the first or last picture row; the block clamps columns itself. With
``w = 256`` the output equals ``cur``, so a block passes through unfiltered while
the table holds its reset values.

For example, with ``mc = 100``, ``cur = 90`` and ``w = 128``, ``w * d + 128 =
-1152`` and ``-1152 >>> 8 = -5``, so ``out = 95``. With ``cur = 91`` the sum is
``-1024`` and ``out = 96``.

Fetch stream
------------

The fetch fabric sends the reference window of each block row as beats of 32
samples. For block row ``by`` of a plane of width ``W`` it sends groups ``g = 0,
1, ..., NG - 1`` with ``NG = ceil(W / 32)``, in that order. Group ``g`` holds
picture columns ``32 g`` to ``32 g + 31`` and is sent as 32 beats, window rows 0
to 31 from the top down. Window row ``r`` is picture row ``clamp(16 by - 8 + r,
0, H - 1)`` of the previous filtered picture of height ``H``. Columns at or
beyond ``W`` in the last group may hold any value; the block never uses them.
``fetch_last`` is set on the last beat of group ``NG - 1`` and clear on every
other beat.

Block rows are fetched in the same order as their descriptors are sent. The
width of a block row is read from the width register of its plane when the
row's first block is admitted, and that one value is used for the framing check
and for every block of the row. A later write to the register applies from the
next block row. The fabric may send beats at any rate and may run ahead of the
descriptors, even before the width register of their plane is written. The
block holds ``fetch_ready`` low until it can store a beat.

The block sets ``STATUS.fetch_error`` if ``fetch_last`` comes on a beat other
than the last of group ``NG - 1``, or if the last beat of group ``NG - 1``
comes without ``fetch_last``. The filtered output of that block row and of
later block rows is then undefined until the core is reset.

Timing of a block
-----------------

At 16 lanes a block takes 17 cycles: the prediction needs 17 reference rows, one
a cycle. At 8 lanes it takes 34. The block accepts a current row only in a cycle
in which that row can enter the difference stage in the next cycle together with
its prediction row, so ``cur_ready`` stays low until the prediction row is ready.
At 8 lanes this allows at most one current row every two cycles.

The latency is counted from the cycle in which the last current row of a block is
transferred to the first cycle in which the block's first filtered row is valid
on ``filt_data``. It is at most 15 cycles at either lane count when
``filt_ready`` is high and the previous block's last filtered row has left
before this block's first one is due. The measured figures are in the
specification.

Filtered rows leave in the order of the current rows, 16 per block. A filtered
row of block ``k`` never leaves before the last current row of block ``k`` is
accepted.

Statistics records
------------------

One 32-bit record is made for each block:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``mean``
     - [31:16]
     - ``ssd >> 8`` of the block.
   * - ``w``
     - [15:7]
     - Weight used for the block.
   * - ``qp``
     - [6:1]
     - Quantizer from the descriptor.
   * - zero
     - [0]
     - Always 0.

The records of a block row are collected in one of two banks in block order.
Once the record of the block marked ``last_in_row`` is written, the bank's
``NB`` records stream out on ``stat_*`` in block order, and the next block row
uses the other bank. A block is started only when its row's bank is free, so a
``stat_ready`` held low for long eventually holds back the blocks of the row
after next, and through them every input.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``cfg_clk``. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr``
and, for a write, ``reg_wdata``. The block takes the request when ``reg_req`` is
high, ``reg_ack`` is low and its previous access has fully finished, and it
captures ``reg_write``, ``reg_addr`` and ``reg_wdata`` in that cycle, so they
need only be valid in the cycles in which ``reg_req`` is high. It then performs
the access in the core and raises ``reg_ack``, with ``reg_rdata`` valid for a
read, for as long as ``reg_req`` stays high. The requester drops ``reg_req`` and
the block then drops ``reg_ack``. With the port idle, the block takes a request
on the first ``cfg_clk`` edge at which ``reg_req`` is high and raises ``reg_ack``
on the third edge after that one, so a requester on ``cfg_clk`` sees the
acknowledge 5 cycles after it raised the request. An access takes longer while
the core is in reset. ``reg_rdata`` is zero after a write.

``reg_addr`` is a register number. Unlisted numbers read as zero and ignore
writes. Bits outside a register's field read as zero and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - Number
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x4D435446
     - Block identifier.
   * - 0x01
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0 ``busy``: some accepted descriptor's block has not finished
       (its last filtered row has not left, or its record is not yet written).
       Bit 1 ``fetch_error``: sticky, cleared by writing 1 to bit 1.
   * - 0x02
     - ``LANES``
     - RO
     - LANES
     - The lane count that the block was built with (8 or 16).
   * - 0x03
     - ``BLOCKS``
     - RO
     - 0
     - Count of finished blocks, wrapping at 2^32.
   * - 0x08 to 0x0B
     - ``WIDTH0`` to ``WIDTH3``
     - RW
     - 3840
     - Width in samples of planes 0 to 3, bits [12:0]. Bits [3:0] are stored
       as zero, so the width is a multiple of 16. Legal values are 16 to 4096.
   * - 0x40 to 0x7F
     - ``WEIGHT0`` to ``WEIGHT63``
     - RW
     - 256
     - Weight table, bits [8:0]. Entry ``8 class + (qp >> 3)``.

Order where requests meet
-------------------------

- A width write takes effect at the end of the core cycle in which the access is
  performed, and a weight write one cycle later. A table lookup before then reads
  the old entry. Which block rows in flight see a new width, and which blocks a
  new weight, is not defined, so software writes widths
  and weights only while ``STATUS.busy`` is low, and sends the next descriptors
  after the acknowledge. The testbench checks bit-exact output only under that
  rule; a weight write during traffic is checked to leave the entries that the
  traffic uses unchanged.
- A fetch beat is written into the window only when every block that can still
  read the old contents of that window row has read it, including blocks whose
  descriptors have not arrived yet. A window row is read only after the beat that
  fills it has been written in an earlier cycle. A read and a write therefore
  never meet on one word.
- A read and a write of the blend buffer or of a statistics bank never meet on
  one word, because each slot and bank is written and read in turn.
- A register read returns the value in the core cycle in which the access is
  performed. ``BLOCKS`` and ``STATUS`` may change in the next cycle.
- A ``STATUS`` write of 1 to ``fetch_error`` in the same cycle as a new framing
  error leaves ``fetch_error`` set.

Resets
------

Each reset acts on its own domain only. A reset pin enters its domain through a
two-flop synchronizer of plain flops on that domain's clock, followed by one more
flop, so both its assertion and its release take effect on clock edges. The
logic and the port outputs are in reset from the third edge after the pin falls
to the third edge after it rises, or the fourth where the pin changes so close
to an edge that the first flop takes it one edge late. Clock-gate enables are forced open one edge
earlier, so every gated register with a reset value sees a clock edge while its
reset is asserted.

``rst_n`` must be low for at least 8 ``clk`` cycles, and ``cfg_rst_n`` for at
least 4 ``cfg_clk`` cycles, with both clocks running. Whenever both pins are
low together, as at power-up, ``rst_n`` must stay low for at least one ``clk``
cycle after ``cfg_rst_n`` has risen. The register request toward the core comes from a ``cfg_clk`` flop that
only ``cfg_rst_n`` clears. A core that left reset first would synchronize the
request level from before the register-port reset. At power-up that level may
be high, and the core would perform an access with address and data that were
never written. Later, a write in flight when the pins fell could be performed
after the core's reset and leave its value in place of the reset value. With
this order the register-port reset clears the request, and the core's
synchronizer has passed the low level on before the core leaves reset. A reset
of one pin alone needs no order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears every queue, the window, the pipelines and the statistics banks,
       sets every register to its reset value (widths 3840, weights 256) and
       clears ``STATUS`` and ``BLOCKS``. Blocks in flight are lost, and their
       remaining filtered rows and records are never sent. A register access is
       pending until ``reg_ack`` rises, and the core performs a pending access
       when it leaves reset, a second time if it had already performed it.
       Because of the request synchronizer this also holds for an access
       acknowledged within the last two ``clk`` edges before the core leaves
       reset. Other accesses performed before the reset are undone by it. After the
       reset, descriptors and fetch beats start with the first of a block row,
       and current rows with row 0 of its first block.
   * - ``cfg_rst_n`` alone
     - Drops ``reg_ack`` and the request toward the core. An access that the
       core has already seen is still performed, with the address and data that
       were captured, because those flops are not reset. A request taken on the
       third edge after the pin falls, or the fourth where the first flop takes
       the fall one edge late, is still performed. Requests at later edges of
       the reset are ignored. After the reset the block takes no new request
       until the acknowledge from the core has fallen.
   * - both
     - Both of the above, with ``rst_n`` released at least one ``clk`` cycle
       after ``cfg_rst_n``. The block is then as after power-up.

While a domain is in reset every ready, valid and acknowledge output of that
domain is low, so no transfer can complete into logic that is in reset. Ready
outputs can rise from the fourth edge after the pin rises, and a valid input
held from the release is then accepted on the next edge. Inputs seen during
reset are ignored. Outside devices that are not reset see ready and valid fall
only just after clock edges, because the synchronizer has no asynchronous clear.

Test ports
----------

``scan_en`` and ``test_mode`` must be low in functional use. With ``test_mode``
high the reset synchronizers are bypassed, so the reset pins act directly.
Scan shift runs at 100 MHz on eight chains with ``scan_en`` and ``test_mode``
high, and ``rst_n`` and ``cfg_rst_n`` must be held high while the chains shift.
