Ivanhoe-MCTF integration notes
==============================

``mctf`` is delivered as a flat hard macro with its GDS, LEF, Liberty models at
the slow, typical and fast corners, the routed netlist, SPEF and the SDC files
of both modes at each corner, ``mctf_func_CORNER.sdc`` and
``mctf_shift_CORNER.sdc`` (``make views`` writes them into ``build/views``).
This page lists what the top level must provide and what it can rely on.

Outline and pins
----------------

The die is 1.5 times as wide as it is tall. Pins sit on the edges that face
their neighbours:

.. list-table::
   :header-rows: 1
   :widths: 30 15 10 45

   * - Ports
     - Edge
     - Layer
     - Order
   * - ``fetch_*``
     - north
     - M5
     - above the window SRAMs, in bit order
   * - ``cur_*``, ``desc_*``
     - west
     - M4
     - middle of the edge, in bit order
   * - ``filt_*``, ``stat_*``
     - east
     - M4
     - in bit order
   * - ``reg_*``, clocks, resets, scan
     - south
     - M5
     - middle of the edge

Routing and the reserved M7 tracks
----------------------------------

The block routes signals on M2 to M7. The top keeps every third M7 track,
counted from the die's left edge on the M7 grid (pitch 0.064 um, so reserved
tracks lie 0.192 um apart), for video-fabric buses that cross the block. The
block places no wire, strap, pin or obstruction on those tracks, and the LEF
leaves them open. M8 and M9 belong to the top.

Power
-----

The supply pins are the block's M7 straps, single 0.032 um tracks on free M7
tracks, VDD and VSS alternating. The top connects them from its M8 straps with
vias at every crossing. The static IR-drop figure of the block is computed with
the supply fed only at those crossings, at the M8 pitch that the ``[power]``
sources of the sign-off configuration state, so a coarser M8 grid at the top
adds drop. Those sources assume horizontal M8 straps with a VDD and VSS pair
every 10.8 um, VDD at 2.7 + 10.8k um and VSS at 8.1 + 10.8k um from the die's
lower edge, so the top must provide that pitch or a finer one. The 3% limit per
rail is the block's share. Any drop in the top's own
grid comes on top of it.

Clocks and resets
-----------------

``clk`` (1.0625 GHz) and ``cfg_clk`` (200 MHz) are asynchronous to each other.
Every path between them is bounded in the SDC by a maximum delay of one core
period and is not timed for hold, because the register port crosses by a
four-phase handshake with held data. The reset pins are asynchronous inputs,
synchronized inside the block. Their minimum lengths are in the interface page,
and so is the one order that the block asks for: at power-up ``rst_n`` stays low
until ``cfg_rst_n`` has risen.

The port budgets count from the mean clock arrival at the block's registers.
The timing views carry the clock latency of the routed tree, so the top's
clock tree must balance to the latency that the views give.

The view SDCs stand alone: plain SDC, no helper. The project's SDCs count each
budget from a register clock pin near the mean latency; a view SDC gives it as a
number from the clock edge at ``clk`` or ``cfg_clk``, with that pin's latency
at the file's corner added to an input delay and taken from an output delay
(late for ``-max``, early for ``-min``). The latency differs by corner, hence
one file per corner; each file's header gives the latencies. With the netlist
and the corner's SPEF a view SDC times as the project's SDC does at sign-off
(``make check-view-sdc``). With the Liberty model of the same corner, whose arcs
hold the block's latency, its numbers count from the clock's arrival at the
macro's clock pin, with ideal or propagated clocks at the top. One line has no
counterpart in the project's SDC: under ``set_max_delay -ignore_clock_latency``
OpenSTA leaves a reference pin's latency out of an output delay, so the bound
on ``scan_out[7]`` from ``cfg_clk`` in the functional mode is written for that
port with the latency taken off.

Test
----

Scan shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high, on eight
chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. SDFHx1 scan flops have only an
inverted output, so a chain inverts the data once per flop; the chain lengths
and their inversion parity are written by the flow into
``build/flow/scan_chains.txt``. The reset synchronizers and the cross-clock
synchronizers are not on the chains.

In shift the tester drives ``clk`` and ``cfg_clk`` in phase, so paths between the
two domains are timed there. The ``cfg_clk`` root is delayed after the tree to the
mean latency of ``clk`` (343 ps against 321 ps at SS in run 6). In run 6 shift
hold is met at every corner, by +5.5 ps at FF at the least, on the path from
``cfg_rst_n`` into the first stage of its reset synchronizer. That path is also
bounded in the functional mode (``set_max_delay 941`` from the reset ports), where
it has +5.1 ps at SS, so its delay has little room either way; the routed ECO's
last stage (``flow/eco_reset.tcl``) sets it.
