.. ============================================================================
.. integration.rst : notes for chip integration of the ipm block
.. ============================================================================

=====================================================
Veneer-IPM Injection Phase Monitor: Integration Notes
=====================================================

1. Hand-off views
=================

The block is delivered as one hard macro named ``ipm`` with the views below,
all built by ``make handoff`` into ``build/handoff`` from the final database
of the back end. The corners are the kit's slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C). The kit characterises its SRAM
macros at -55 C for the fast corner, and the block's fast views use those
models. Every generated file names the database and the run that it comes
from.

These notes describe release 1.1, the design of commit ``918b1ce`` that
run r16 signed off (*Releases*, section 2). The clock insertion, the hold
cells and the chains are r16's. The other figures, which sign-off does not
record, were read from the views of run r17, a second clean build of the
same commit whose checked figures equal r16's (*Releases*, section 2.1).
Section 11 gives what release 1.2 (ECO 1, run r23) changes.

============================== ==================================================================
File                           Contents
============================== ==================================================================
``ipm.gds``                    Final layout with the SRAM macros and the kit cells, a copy of the
                               streamed GDS that sign-off reads
``ipm.lef``                    Abstract: bounding box as SIZE, the L as an OVERLAP polygon, pins,
                               and obstructions over the L only (section 7.2)
``ipm_MODE_CORNER.lib``        Timing model for ``func`` at slow, typical and fast and for
                               ``shift`` at slow and fast (section 1.2)
``ipm.v``, ``ipm_pg.v``        Verilog of the final database without and with supply pins, scan
                               chains stitched, fill cells left out
``ipm_CORNER.spef``            Parasitics extracted from the final routing, capacitance scaled by
                               1.12, 1.0 and 0.88 for slow, typical and fast as sign-off scales it
``ipm_MODE_CORNER.sdc``        Standalone constraints for the five timing views, port delays as
                               numbers for the routed tree (section 3.2)
``hold_cells.rst``             Area of the cells inserted for hold, per corner and mode
                               (section 10)
``pins.rst``                   Pin, supply strap and SRAM tie tables of sections 5, 7 and 9
============================== ==================================================================

The abstract must show the notch as free space with no obstruction, because
the chip places the front-end ADC and its reference there. Note that the
block's own floorplan puts obstructions on every routing layer over the notch
to keep its tools out, and these are not part of the abstract.

1.1 Read-back
-------------

``make handoff`` reads every view back once with a tool that uses it, and
fails on any error, on a check that cannot run, and on any check below that
is not met. Each check has been seen to fail on a deliberately broken copy of
its view.

================= ============== ===============================================================
View              Tool           Check
================= ============== ===============================================================
GDS               KLayout        One top cell ``ipm``, extent within the box, no shape on any
                                 layer reaching into the notch
LEF               OpenROAD       Read beside the database: every pin with the shapes, type and
                                 direction of its port and on an edge of the die polygon,
                                 OVERLAP equal to the L, obstructions inside the L on Metal1 to
                                 TopMetal1 that cover it all except the pins and their spacing,
                                 none on TopMetal2
Netlists          OpenROAD       Linked on the kit's LEF and Liberty, instance count by cell as
                                 in the database, and in ``ipm_pg.v`` every supply pin on VDD or
                                 VSS
SPEF and SDC      OpenROAD       Netlist, SPEF and standalone SDC of each view: SDC read without
                                 warning, sources no file, every loaded net annotated, paths
                                 between registers and macros as in the database to 2 ps, every
                                 port's slack as with sign-off's SDC after the move of section
                                 3.2 to 5 ps, mean clock arrivals as written to 1 ps
Liberty           OpenSTA        The model linked in a netlist of one instance with the block's
                                 ports and timed with the standalone SDC: read without warning,
                                 every port that the flat netlist times is timed through the
                                 model
================= ============== ===============================================================

In run r17 every check passed. In each view the paths between registers and
macros timed from the netlist and SPEF exactly as on the database, for
example +0.053 ns of setup and +0.057 ns of hold slack in ``func`` at the
slow corner, and all 466 port slacks of each view moved as section 3.2
predicts, within 0.1 ps.

1.2 Timing models
-----------------

Each model is written in an OpenROAD session of its own, with only its
corner's Liberty loaded, on the extracted parasitics and with propagated
clocks. With several corners in one session a fast model would take the
slow corner's clock-to-output and hide hold misses at the chip. The models
are written from the mode's SDC without ``set_driving_cell``, because a
driving cell on a clock port is counted into every arc of a model. Each
clock pin carries the tree's insertion delay as minimum and maximum clock
tree path arcs. VDD and VSS are supply pins of the cell on a voltage map at
the corner's voltage, and the cell area is that of the L (3,555,411 um2).

The setup and hold arcs of the models carry no on-chip variation. Without
derates, four inputs timed through the ``func`` slow model agreed with the
flat netlist within 0.04 ns. With the block's 5% derates in the constraints,
the port slacks through the models differ from the flat netlist's by at
most the figures below (model less flat, so a
positive figure is optimistic). The chip must keep this margin at the
block's inputs or time the block flat. The reset inputs are left out, since
the flat netlist bounds them with ``set_max_delay`` (section 8).

======= ======== ============================ ============================
Mode    Corner   Inputs, setup / hold (ns)    Outputs, setup / hold (ns)
======= ======== ============================ ============================
func    slow     +0.332 / +0.165              -0.105 / +0.259
func    typical  +0.203 / +0.104              -0.067 / +0.147
func    fast     +0.131 / +0.070              -0.042 / +0.089
shift   slow     +0.352 / +0.223              -0.096 / +0.252
shift   fast     +0.143 / +0.093              -0.041 / +0.088
======= ======== ============================ ============================

The largest figures are at ``s_axi_wvalid`` (input setup),
``sample_data[52]`` in ``func`` and ``sample_data[48]`` in ``shift``
(input hold), ``s_axi_rdata[10]`` (output setup) and ``s_axi_arready``
(output hold), in every view of run r17.

2. Clocks at the ports
======================

bclk and aclk come from the chip's clock tracker, aclk being bclk divided by
two. Their rising edges are aligned, and at the block's ports aclk lags the
bclk edge that it follows by 0.30 ns to 0.70 ns at every corner. The
functional SDC models this as a source latency of aclk (minimum 0.30 ns,
maximum 0.70 ns), and every path between the two is timed as an ordinary
synchronous path. A lag outside this range breaks hold on the bclk to aclk
paths (above 0.70 ns) or setup margin on the aclk to bclk paths, and cannot be
repaired in the block.

adc_clk is forwarded by the front-end with the sample bus. It must have the
frequency of bclk (RF/4), because the 8-entry sample FIFO absorbs a phase
offset and slow drift but no frequency difference. Its phase against bclk is
free. dclk is asynchronous to every other clock.

Inside the block each clock has its own tree from a mux beside its pin. The
targets are an insertion delay of at most 2.7 ns and a skew within each
domain of at most 0.6 ns, SRAM clock pins included. The insertion measured
on the routed database of run r16 with extracted parasitics is
listed below, as the earliest and the latest sink arrival after the clock at
its port. In ``shift`` every tree is reached from ``scan_clk`` through its
root mux.

======== ======= ================ ================ ================
Tree     Mode    Slow (ns)        Typical (ns)     Fast (ns)
======== ======= ================ ================ ================
bclk     func    1.602 to 2.088   1.029 to 1.380   0.707 to 0.971
aclk     func    1.091 to 1.222   0.684 to 0.800   0.458 to 0.565
adc_clk  func    1.092 to 1.280   0.689 to 0.809   0.455 to 0.540
dclk     func    0.505 to 0.854   0.321 to 0.538   0.218 to 0.360
bclk     shift   1.621 to 2.106   1.037 to 1.389   0.715 to 0.979
aclk     shift   1.782 to 1.913   1.118 to 1.234   0.758 to 0.865
adc_clk  shift   1.992 to 2.180   1.272 to 1.392   0.866 to 0.951
dclk     shift   1.642 to 1.991   1.042 to 1.259   0.719 to 0.862
======== ======= ================ ================ ================

In run r16 every tree meets the insertion and skew targets in both modes
at every corner. The largest skew is bclk's 0.485 ns at the slow corner,
SRAM clock pins included, and every SRAM clock pin lands 0.231 to 0.344 ns
ahead of the flip-flops that feed it there. The
Liberty models carry the insertion of their own corner and mode.

3. Port budgets
===============

3.1 Budgets by mode
-------------------

The port budgets are locked and are listed in *Interface*, section 1. The
sample bus is budgeted against adc_clk at its pin, so the chip must deliver
``sample_data``, ``sample_valid`` and ``sample_marker`` no later than 3.2 ns
after the adc_clk edge at the block's pins and hold them until that edge.
Every other budget is counted from the mean arrival of the clock at the
block's port registers, which is the clock at the pin plus the block's mean
insertion delay of that corner. Every minimum port delay is 0 ns, so the
block closes hold at its port registers with no help from the chip.

The budgets of each mode, as the committed constraints set them, are listed
below. Setup uncertainty is 3% of each period and hold uncertainty 0.05 ns,
with derates of 5% early and late on cells and nets.

========================================== ======= ========== ================= ==================
Ports                                      Mode    Clock      Maximum delay     Counted from
========================================== ======= ========== ================= ==================
``sample_data``, ``sample_valid``,         func    adc_clk    in 3.2 ns         clock at the pin
``sample_marker``
``turn_marker``, ``injection_trigger``     func    bclk       in 4.4 ns         mean arrival
``injection_veto``                         func    bclk       out 4.0 ns        mean arrival
``s_axi_*``                                func    aclk       in and out 7.2 ns mean arrival
``readout_*``                              func    dclk       in and out 4.5 ns mean arrival
``scan_in[i]``, ``scan_out[i]``            func    chain's    in and out 2.0 ns mean arrival
                                                   clock
``scan_in``, ``scan_out`` and every        shift   scan_clk   in and out 10 ns  mean arrival
functional data port
``test_mode``, ``scan_en``                 both    static     0 in func, 1 in
                                                              shift
========================================== ======= ========== ================= ==================

In ``func`` the scan ports keep a budget against the clock of their chain
(chains 0 to 4 bclk, 5 aclk, 6 adc_clk, 7 dclk), so that they stay
constrained. In ``shift`` the tester holds the functional ports still, and
they are timed against ``scan_clk`` with the scan budget because some reach
SRAM pins and output registers through logic that ``scan_en`` does not
block. The reset ports are listed in section 8.

The drivers and loads assumed at the ports are the kit's ``sg13g2_buf_4``
with 20 fF on signal ports, and ``sg13g2_buf_8`` with 20 fF on clock, reset
and static ports.

3.2 Standalone constraints
--------------------------

The committed SDC finds the mean clock arrival when it is read, and gives
each budget a reference register whose clock arrives at that mean. The
standalone SDC of each view gives the same budgets as numbers against the
clock at its port: an input delay is the budget plus the mean arrival, and
an output delay the budget less the mean arrival, with aclk's source latency
left out of the mean. The mean arrivals of run r17, as each view's SDC
gives them, are listed below.

========== =========== ============== ============ ============= ============
Clock      func slow   func typical   func fast    shift slow    shift fast
========== =========== ============== ============ ============= ============
bclk       1.9388 ns   1.2464 ns      0.8542 ns
aclk       1.1900 ns   0.7700 ns      0.5346 ns
adc_clk    1.1233 ns   0.7130 ns      0.4801 ns
dclk       0.8455 ns   0.5325 ns      0.3558 ns
scan_clk                                           1.9608 ns     0.8638 ns
========== =========== ============== ============ ============= ============

For example, at the slow corner ``turn_marker`` must be valid 4.4 ns after
bclk reaches the block's registers, which is 6.3388 ns after the bclk edge
at the block's pin.

The numbers time the ports slightly differently from the committed SDC. With
a reference register, OpenSTA takes that register's late clock arrival for
setup and its early arrival for hold, both for inputs and for outputs, and
the capture edge of an output shares aclk's source latency with its launch.
Against the numbers, an input's slack therefore rises by the distance of
that arrival from the mean, and an output's slack falls by as much and, on
aclk, by the 0.40 ns range of the source latency as well. The distance is
near 5% of the mean arrival of the clock. It differs by a few picoseconds,
because the early and late slews along the tree differ and the reference
register only lies near the mean. The select transition at the root muxes
adds about 10 ps to the late arrival of every reference register (*Releases*,
section 2.3). In run r17 the standalone SDC shows AXI outputs short of hold
where the committed SDC shows none, as listed below: the capture edge of an
output against the numbers no longer shares aclk's source latency with its
launch, so its hold slack falls by the 0.40 ns range as well. No input
misses hold with either SDC, and no port misses setup.

====== ======== ================= ===================================
Mode   Corner   Outputs short     Worst hold slack
====== ======== ================= ===================================
func   slow     0                 none short
func   typical  2                 -0.049 ns, ``s_axi_arready``
func   fast     38                -0.204 ns, ``s_axi_arready``
shift  slow     0                 none short
shift  fast     0                 none short
====== ======== ================= ===================================

The 38 outputs at the fast corner are every timed AXI output except
``s_axi_rdata[15]`` (+0.038 ns); ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``
are constant and have no timed path. The chip
meets them by timing the AXI outputs against aclk with its source latency,
as the committed SDC does, or by keeping 0.21 ns of hold margin there.

4. Sample timing against turn_marker
====================================

The block re-times every sample word onto its bclk slot counter, which
``turn_marker`` aligns. The word of slot ``s``, with ``sample_marker`` high on
slot 0, must be loaded by an adc_clk edge in the window of one bclk cycle
that *Interface*, section 2.1 defines. Any adc_clk phase inside the window
is allowed, and the veto keeps its fixed latency of 10 bclk edges from the
crossing. The chip must set the offset between ``turn_marker`` and the
front-end's ``sample_marker`` so that the window holds at every corner and
over the whole phase drift of adc_clk. The window is defined at the block's
registers, so at the pins it is moved by the insertion delays of the bclk and
adc_clk trees, which the timing views give for every corner (section 2). A
word outside its window is forbidden, and the block does not reliably detect it. A word is used if it
reaches the slot buffer, tagged with the slot that ``sample_marker`` numbers
it, before that slot's decision edge. A slot whose estimate is not there at
its decision edge is decided late, which sets DECISION_LATE and asserts the
veto for that slot. This holds with CTRL.VETO_MASK set too, since the mask
removes only the veto of detected injections (*Interface*, section 5.6).

5. Power
========

5.1 Grid and supply pins
------------------------

TopMetal2 belongs to the chip, and the block contains no TopMetal2 shapes.
The block's supply pins are its TopMetal1 straps (VDD and VSS, 4.0 um wide,
north to south, a same-net pitch of 75.6 um), which reach the Metal1 rails by
stacked vias at every crossing. The core has no Metal5 straps.
The SRAMs have their own Metal5 grids over their Metal4 supply pins, joined to
the TopMetal1 straps. The notch carries no straps.

The straps of run r17 are listed below. Those east of x = 1088.64 um end
below the notch, and those west of it run the full height of the west arm.
VDD has a 15th strap in the east arm at x = 2124.14 um, beside the east
edge, so its pitch there is uneven.

=== ========= ========== ====== ============ =========== ========== ===============
Net Layer     Width (um) Straps First x (um) Last x (um) Pitch (um) y (um)
=== ========= ========== ====== ============ =========== ========== ===============
VDD TopMetal1 4.00       15     1117.48      2124.14     uneven     7.34 to 1087.00
VDD TopMetal1 4.00       14     59.08        1041.88     75.6       7.34 to 2169.94
VSS TopMetal1 4.00       14     1155.28      2138.08     75.6       6.93 to 1087.00
VSS TopMetal1 4.00       15     21.28        1079.68     75.6       6.93 to 2170.35
=== ========= ========== ====== ============ =========== ========== ===============

In the abstract each strap is a pin shape, and the TopMetal1 obstruction
keeps 1.64 um (the layer's spacing) clear on either side of it, so the chip
can land TopVia2 on any strap from above.

5.2 Feed points and IR budget
-----------------------------

The static IR drop of the block is held to 3% of the supply on each rail
(36 mV at 1.20 V). In the chip the IR-drop limit is shared out between the
levels, since their drops add, so the chip's own drop to the feed points must
be budgeted on top of the block's share.

The block's IR analysis assumes feed points at the crossings of its TopMetal1
straps with the chip's TopMetal2 straps, as listed below.

============================= ========================================================
Assumption                    Value
============================= ========================================================
Chip TopMetal2 straps         East to west across the whole L, VDD and VSS alternating
Same-net pitch of the straps  151.2 um, two pitches of the block's TopMetal1 straps
Feed point                    TopVia2 array at every crossing of a TopMetal2 strap with
                              a TopMetal1 strap of its own net
Source at each feed point     Ideal supply at the nominal voltage
============================= ========================================================

A chip grid with fewer crossings than these must be checked by the chip
against the block's 3% share.

5.3 TopMetal2 spacing
---------------------

The chip's TopMetal2 over the block must meet the kit rule TM2.bR. Where a
TopMetal2 line is wider than 5 um and runs beside another for more than
50 um, the two must be at least 5 um apart. This applies to the chip's power
straps and rings over the block as well as to signals. The block has no
TopMetal2 and its abstract has no TopMetal2 obstruction, so the whole layer
is free to the chip over the L and the notch, and the block adds nothing to
this check.

6. Scan
=======

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Five
are on bclk and one each on aclk, adc_clk and dclk, and no chain crosses from
one tree to another. The modes are set by static inputs as listed below.

========= =========== ========= ============ =====================================
Mode      test_mode   scan_en   Clock        Budgets
========= =========== ========= ============ =====================================
func      0           0         bclk, aclk,  *Interface*, section 1
                                adc_clk,
                                dclk
shift     1           1         scan_clk,    ``scan_in`` 10 ns in, ``scan_out``
                                25 MHz       10 ns out, against scan_clk
========= =========== ========= ============ =====================================

In shift mode a mux at each root passes ``scan_clk`` into all four trees. The
scan port registers are kept on one clock arrival across the trees. In
``test_mode`` every reset synchronizer is bypassed, so the reset ports drive
the internal resets directly and must be held high during shift, as
*Resets*, section 4 states.

The chains of run r16, stitched by placement, are listed below. A pattern
needs 2,031 shift cycles to fill the longest chain.

====== ========= ==================
Chain  Domain    Flip-flops
====== ========= ==================
0 to 4 bclk      2,031 each
5      aclk      229
6      adc_clk   764
7      dclk      265
====== ========= ==================

7. Outline and pins
===================

7.1 Outline
-----------

The outline is an L, a square box of 2,177.28 um with a notch of
1,088.64 um at its north-east corner. The die polygon has the vertices
below, in um, and encloses 3,555,411 um2. The notch, from (1088.64, 1088.64)
to (2177.28, 2177.28), carries no rows, pins, supply straps or routing.

======== ============ ============
Vertex   x (um)       y (um)
======== ============ ============
1        0.00         0.00
2        0.00         2177.28
3        1088.64      2177.28
4        1088.64      1088.64
5        2177.28      1088.64
6        2177.28      0.00
======== ============ ============

7.2 Abstract
------------

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole L,
except the pin shapes and a ring of the layer's spacing around each of them
(0.21 um on Metal2 and Metal3, 1.64 um on TopMetal1). Each signal pin lies
on the die edge, so the chip reaches it from outside the L on the pin's own
layer. The notch is free on every layer, and TopMetal2 is free everywhere.
The OVERLAP polygon of the abstract is the L, for placers that read it.

7.3 Pins
--------

Signal pins are 0.20 um by 0.72 um on Metal2 on the south edges and 0.72 um
by 0.20 um on Metal3 on the west edges, on the signal tracks. The pins of
run r17 are listed below in order along each edge, with the position of the
pin's centre along its edge (x on the south edges, y on the west edges).
A bus is listed from its lowest position, and its bits rise with the
position. The notch's south edge lies at y = 1088.64 um and its west edge at
x = 1088.64 um.

====================== ========= =========== ====== ========== ========= ====
Ports                  Direction Edge        Layer  First (um) Last (um) Pins
====================== ========= =========== ====== ========== ========= ====
``test_mode``          input     south       Metal2 39.84      39.84     1
``scan_en``            input     south       Metal2 46.56      46.56     1
``scan_in[0:7]``       input     south       Metal2 52.80      98.40     8
``scan_out[0:7]``      output    south       Metal2 104.64     149.76    8
``aclk``               input     south       Metal2 169.92     169.92    1
``aclk_rst_n``         input     south       Metal2 175.20     175.20    1
``s_axi_awaddr[0:11]`` input     south       Metal2 200.16     247.20    12
``s_axi_awready``      output    south       Metal2 251.52     251.52    1
``s_axi_awvalid``      input     south       Metal2 255.84     255.84    1
``s_axi_wdata[0:31]``  input     south       Metal2 260.16     392.64    32
``s_axi_wready``       output    south       Metal2 396.96     396.96    1
``s_axi_wstrb[0:3]``   input     south       Metal2 401.28     414.24    4
``s_axi_wvalid``       input     south       Metal2 418.56     418.56    1
``s_axi_bready``       input     south       Metal2 422.88     422.88    1
``s_axi_bresp[0:1]``   output    south       Metal2 427.20     431.52    2
``s_axi_bvalid``       output    south       Metal2 435.84     435.84    1
``s_axi_araddr[0:11]`` input     south       Metal2 440.16     487.20    12
``s_axi_arready``      output    south       Metal2 491.52     491.52    1
``s_axi_arvalid``      input     south       Metal2 495.84     495.84    1
``s_axi_rdata[0:31]``  output    south       Metal2 500.16     632.64    32
``s_axi_rready``       input     south       Metal2 636.96     636.96    1
``s_axi_rresp[0:1]``   output    south       Metal2 641.28     645.60    2
``s_axi_rvalid``       output    south       Metal2 649.92     649.92    1
``turn_marker``        input     south       Metal2 1040.64    1040.64   1
``injection_trigger``  input     south       Metal2 1050.24    1050.24   1
``scan_clk``           input     south       Metal2 1059.84    1059.84   1
``bclk``               input     south       Metal2 1069.44    1069.44   1
``bclk_rst_n``         input     south       Metal2 1079.04    1079.04   1
``injection_veto``     output    south       Metal2 1088.64    1088.64   1
``adc_clk``            input     notch south Metal2 1098.72    1098.72   1
``adc_rst_n``          input     notch south Metal2 1104.00    1104.00   1
``sample_valid``       input     notch south Metal2 1109.76    1109.76   1
``sample_data[0:39]``  input     notch south Metal2 1115.52    1333.44   40
``sample_marker``      input     notch west  Metal3 1098.72    1098.72   1
``sample_data[40:79]`` input     notch west  Metal3 1104.60    1333.50   40
``dclk``               input     west        Metal3 29.82      29.82     1
``dclk_rst_n``         input     west        Metal3 34.02      34.02     1
``readout_ready``      input     west        Metal3 38.22      38.22     1
``readout_valid``      output    west        Metal3 42.42      42.42     1
``readout_last``       output    west        Metal3 46.62      46.62     1
``readout_data[0:31]`` output    west        Metal3 50.82      180.18    32
====================== ========= =========== ====== ========== ========= ====

8. Resets
=========

Each clock domain has its own active-low reset port, released through a
reset synchronizer on its own clock, as *Resets*, section 1 describes. The
constraints treat every reset port as asynchronous and bound its paths,
with no hold check. The chip must meet the minimum
lengths of *Resets*, section 3.2, with every clock that the reset reaches
running, and must hold every reset port high during shift.

============== ========= ====================== ================= ================= ===============
Port           Clock     Assertion              Bound in func     Bound in shift    Minimum length
============== ========= ====================== ================= ================= ===============
``bclk_rst_n`` bclk      fifth bclk edge        8.0 ns            40.0 ns           64.04 ns
``aclk_rst_n`` aclk      second aclk edge       16.0 ns           40.0 ns           32.02 ns
``adc_rst_n``  adc_clk   immediate              8.0 ns            40.0 ns           64.04 ns
``dclk_rst_n`` dclk      immediate              10.0 ns           40.0 ns           30.00 ns
============== ========= ====================== ================= ================= ===============

The Liberty models time a reset input against a setup check that includes
the clock's insertion, so at the chip they read the reset paths differently
from the block's bound. The bound above is the one that the block is signed
off against.

9. Memories
===========

The eight SRAM macros are internal and have no pin at the block's boundary.
Their BIST inputs are held low and their ``A_DLY`` and ``B_DLY`` inputs high,
as the macro datasheet requires, each by a tie cell. The ties of run r17,
read from the final database, are listed below.

=========================================== =============================== ============= =============
Instance                                    Macro                           BIST pins low DLY pins high
=========================================== =============================== ============= =============
``phase_buffer.macro``                      RM_IHPSG13_2P_256x32_c2_bm_bist 154           2
``u_fit_engine.context_state0.macro``       RM_IHPSG13_1P_64x64_c2_bm_bist  139           1
``u_fit_engine.context_state1.macro``       RM_IHPSG13_1P_64x64_c2_bm_bist  139           1
``u_fit_engine.context_state2.macro``       RM_IHPSG13_1P_64x64_c2_bm_bist  139           1
``u_fit_engine.context_state3.macro``       RM_IHPSG13_1P_64x64_c2_bm_bist  139           1
``u_fit_engine.context_state4.macro``       RM_IHPSG13_1P_64x64_c2_bm_bist  139           1
``u_injection_detector.fill_pattern.macro`` RM_IHPSG13_2P_512x32_c2_bm_bist 156           2
``u_result_fifo.result_ram.macro``          RM_IHPSG13_2P_256x32_c2_bm_bist 154           2
=========================================== =============================== ============= =============

10. Hold cells
==============

Cells inserted for hold, over all corners and modes, must stay under 8% of
the standard-cell area. Hold repair renames every cell that it inserts after
its mode and corner, and each cell is counted once, under the round that
inserted it. The rounds run one after another in the order func fast,
typical and slow, then shift fast, typical and slow, so a later round adds
cells only where the earlier ones left hold missed at its own mode and
corner. Every cell is counted at the area of its cell in the final database.
Standard-cell area leaves out the macros and fill.

The hold cells of run r16 are listed below, those of the post-route ECO
included. They take 10,342 um2 of 1,758,440 um2 of standard-cell area
(0.59%), against the budget of 8%. ``make handoff`` writes the table from
the final database.

===== =========== ===== ========== =========
Mode  Corner      Cells Area (um2) Share (%)
===== =========== ===== ========== =========
func  fast        603   9,803      0.56
func  typical     0     0          0.00
func  slow        17    278        0.02
func  all corners 620   10,081     0.57
shift fast        16    261        0.01
shift typical     0     0          0.00
shift slow        0     0          0.00
shift all corners 16    261        0.01
both  fast        619   10,064     0.57
both  typical     0     0          0.00
both  slow        17    278        0.02
both  all corners 636   10,342     0.59
===== =========== ===== ========== =========

Of them 630 are ``sg13g2_dlygate4sd3_1`` delay cells and 6 are
``sg13g2_buf_2``. Sign-off of r16 found no hold miss in either mode at any
corner.

11. Release 1.2
===============

Release 1.2 is release 1.1 with ECO 1 (*ECO 1*), made on release 1.1's
routed database by run r23 (*Releases*, section 3). For the chip it
differs from release 1.1 only as listed here; everything else in these
notes holds for both.

* Registers: CTRL bit 4 VETO_FORCE and bit 5 VETO_MASK (RW, reset 0), and
  LAST_INJECTION at 0x064 (RO), as *Interface*, sections 3.2, 3.5 and 5.6
  give them. A read of 0x064 returns OKAY with the register, and a write
  to it returns OKAY and changes nothing; release 1.1 answered SLVERR
  there. Every other address and reset value is unchanged.
* ``injection_veto`` keeps its output register with no gate after it, and
  so its output budget of section 3 and its latency of 10 bclk edges from
  the crossing. With VETO_FORCE set it is high for every slot once the
  bclk logic is out of reset and the sweep has ended; with VETO_MASK set
  it carries only the veto of late decisions, which section 4 relies on.
* Unchanged, and kept by ``ipm_eco1``'s frozen check against release
  1.1's database: the ports, the pin shapes and their order, the outline
  and the clock tree, with the 27 new flip-flops as new sinks on existing
  leaves. The supplies, port budgets, resets and memories are those of
  sections 2 to 9.
* Scan: the 27 new flip-flops are scan flip-flops on the chains. Chain 3
  grows from 2,031 to 2,056 flip-flops and chain 5 (aclk) from 229 to
  231, so a pattern needs 2,056 shift cycles. The ECO's chain table is
  ``build/eco1/backend/stitch_chains.txt``, which the scan shift
  simulation reads.
* Hold cells: the ECO added none. Its hold rounds added 20 buffers for
  slew and capacitance on the new nets, which are not hold cells, so the
  table of section 10 stands: 636 cells, 10,342 um2, now 0.587% of
  1,762,265 um2 of standard-cell area (``scripts/hold_cells.tcl``, run
  r23).
* Clock trees (``scripts/clock_trees.tcl`` on the ECO's database, run
  r23): every target met in both modes at every corner. bclk has 10,190
  sinks (25 more) with skew 0.485 ns and insertion 2.089 ns in ``func``
  and 2.107 ns in ``shift`` at slow; aclk has 231 sinks with skew
  0.133 ns and insertion 1.228 ns in ``func`` at slow. The largest
  insertion is 2.181 ns (adc_clk in ``shift`` at slow), and the SRAM
  clocks stay 0.234 to 0.344 ns ahead of their flip-flops at slow.

The views are built by ``make handoff BACKEND_DIR=build/eco1/backend
HANDOFF_DIR=build/eco1/handoff`` from the ECO's final database, with the
read-back of section 1.1; ``make signoff`` runs it. In run r23 every
read-back passed. Release 1.2 is signed off (*Releases*, section 3.2,
which lists the views' checksums); its open items are in *Releases*,
section 3.3.
