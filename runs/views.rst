Hand-off views of f72a1a6
=========================

1. Views
--------

The hand-off views were built from the routed and repaired database of
f72a1a6 (RTL of fead2bf), whose final views lie in ``build/flow_b``, and
from the parasitics that the sign-off run of that database extracted
(``build/signoff_b``). The command was::

   make views BUILD_DIR=build/views_dev VIEWS_DIR=build/views_dev/views \
       VIEWS_FLOW_DIR=build/flow_b VIEWS_SPEF_DIR=build/signoff_b/parasitics NUM_CORES=2

It ran in 4 min 17 s on two threads, one OpenROAD session at a time. The
views that it wrote are listed below.

==================================  ===================================================
File                                Content
==================================  ===================================================
``stc_detector.gds``                copy of ``final.gds``
``stc_detector.lef``                abstract, ``write_abstract_lef -bloat_occupied_layers``
``stc_detector.v``                  copy of ``final.v``, without supply ports
``stc_detector_CORNER.lib``         timing model of the functional mode, one a corner
``stc_detector_CORNER.spef``        copy of sign-off's extraction, one a corner
``stc_detector_func.sdc``           functional constraints, budgets as numbers
``stc_detector_shift.sdc``          scan shift constraints, budgets as numbers
==================================  ===================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The kit has no SRAM view at -40 C, so the fast model
uses the SRAM's -55 C view, as the flow does.

2. Abstract
-----------

The abstract gives a block of 2,602.4 x 1,626.5 um with its origin at the
die's south-west corner. Its pins are listed below.

===========  =========  ======================================================
Pins         Layer      Use
===========  =========  ======================================================
105          Metal2     signal pins on the south edge
110          Metal3     signal pins on the west and east edges
``VDD``      TopMetal1  34 straps, ``USE POWER``
``VSS``      TopMetal1  34 straps, ``USE GROUND``
===========  =========  ======================================================

One obstruction covers the whole outline on each of Metal1 to Metal5 and
TopMetal1, over the pins too. The abstract has nothing on TopVia2 or
TopMetal2.

3. Constraints
--------------

Each mode's SDC is written by ``write_sdc`` in a session of its own, after
the project SDC of that mode is sourced on the final database with the
slow corner loaded, the slow SPEF read and the clock tree taken as built.
The port budgets then stand as numbers against a reference register
(``-reference_pin``) whose clock arrives at the mean. The written files call
no procedure of the sign-off command. ``SIGNOFF_MODE`` is set to the mode
in that session, because the functional SDC holds ``scan_en`` at 0 only
under that variable.

The written SDC keeps ``set_driving_cell`` (``sg13g2_buf_4`` on every
input, clocks included), because the port budgets assume that driver. The
timing models are written from a copy without those lines, since
``write_timing_model`` would count the driver into every arc.

The reference registers depend on the corner. Those that the slow corner
picks were compared at the fast corner with those that the fast corner
picks, by ``report_arrival`` in a separate session on the fast SPEF (not
part of ``make views``). The rising clock arrivals are listed below.

===========  ===================================================  ================
Clock        Register picked at slow, and at fast                 Arrival at fast
===========  ===================================================  ================
``clk``      ``estimator/lanes[2].lane/local_reference0[15]``     1.0237 ns
             ``loop/gains/difference[48]``                        1.0217 ns
``reg_clk``  ``port/held_wdata[10]``                              0.1702 ns
             ``port/held_wdata[19]``                              0.1722 ns
===========  ===================================================  ================

The budgets of the written SDC therefore stand 2 ps from those that the
fast corner would set.

4. Timing models
----------------

Each model is written by ``write_timing_model`` in a session with only its
corner loaded and its own SPEF read. The first models gave the supply ports
``VDD`` and ``VSS`` as plain input pins, which the netlist does not have,
and the read-back failed on them::

   FAIL: Liberty slow_1p08V_125C pins match the netlist's ports (2 faults)
     slow_1p08V_125C Liberty pin VSS is not a port of the netlist
     slow_1p08V_125C Liberty pin VDD is not a port of the netlist

``scripts/views_liberty.tcl`` now turns those pins into ``pg_pin`` groups
(``primary_power``, ``primary_ground``) with a ``voltage_map`` at the
corner's voltage. The read-back items before and after the change are
listed below.

=================================================  ==========  ==========
Item, each corner                                  Before      After
=================================================  ==========  ==========
Liberty pins match the netlist's ports             FAIL        PASS
Liberty supply pins match the LEF                  not run     PASS
=================================================  ==========  ==========

The models give the clock insertion and the worst clock-to-output delay
below. The worst delay is taken over every output and every load of the
table (up to 0.3 pF).

=================  ===================  ===================  ======================
Corner             ``clk`` tree path    ``reg_clk`` tree     Worst clock-to-output
=================  ===================  ===================  ======================
slow_1p08V_125C    1.811 to 2.363 ns    0.273 to 0.308 ns    4.586 ns
typ_1p20V_25C      1.227 to 1.665 ns    0.182 to 0.215 ns    2.960 ns
fast_1p32V_m40C    0.879 to 1.244 ns    0.132 to 0.160 ns    2.005 ns
=================  ===================  ===================  ======================

5. Read-back
------------

``make views-check`` reads the views in a fresh OpenROAD session beside the
kit's technology LEF, the cell LEF and Liberty and the SRAM's LEF and
Liberty at the three corners, links the netlist, reads each SPEF and both
SDCs on it, and lists the GDS with KLayout. TopVia2 and TopMetal2 are
layers 133 and 134 in the kit's layer map. The run on the views above took
1 min 19 s and printed the lines below (paths here and in section 6 are
given from the repository's root)::

   PASS: views present
   PASS: kit views present
   PASS: kit reads
   PASS: LEF reads
   PASS: Liberty slow_1p08V_125C reads
   PASS: Liberty typ_1p20V_25C reads
   PASS: Liberty fast_1p32V_m40C reads
   PASS: netlist links
   PASS: LEF pins match the netlist's ports
   PASS: LEF supply pins on TopMetal1
   PASS: LEF obstructions on Metal1 to TopMetal1
   PASS: LEF TopMetal2 is free
   PASS: Liberty slow_1p08V_125C pins match the netlist's ports
   PASS: Liberty slow_1p08V_125C supply pins match the LEF
   PASS: Liberty slow_1p08V_125C operating point 1.08 V, 125 C
   PASS: Liberty typ_1p20V_25C pins match the netlist's ports
   PASS: Liberty typ_1p20V_25C supply pins match the LEF
   PASS: Liberty typ_1p20V_25C operating point 1.20 V, 25 C
   PASS: Liberty fast_1p32V_m40C pins match the netlist's ports
   PASS: Liberty fast_1p32V_m40C supply pins match the LEF
   PASS: Liberty fast_1p32V_m40C operating point 1.32 V, -40 C
   PASS: Liberty corners ordered, worst clock-to-output 4.58594, 2.96024, 2.00504 ns
   PASS: SPEF slow_1p08V_125C annotates every loaded net of the netlist
   PASS: SPEF typ_1p20V_25C annotates every loaded net of the netlist
   PASS: SPEF fast_1p32V_m40C annotates every loaded net of the netlist
   PASS: SDC func reads on the netlist without sign-off procedures
   PASS: SDC shift reads on the netlist without sign-off procedures
   PASS: GDS reads with the one top cell stc_detector
   PASS: GDS TopMetal2 is free, no shape on layers 133 and 134
   PASS: LEF size matches the GDS box 0.0 0.0 2602.4 1626.5 um
   PASS: LEF pins match the GDS labels
   Read-back of build/views_dev/views passed.

Each SPEF leaves 759 drivers without parasitics: 751 ``clkload`` cells, four
tie cells in ``registers`` and four clock buffers. None of them drives a
load, and the check counts only drivers with a load.

6. Deliberate failures
----------------------

``make views-check-fails`` makes four bad copies in ``build/views_dev/views_bad``,
each beside links to the good views, and passes only if the read-back fails
on each of them under the item named. It took 5 min 20 s. The bad copies and
the lines that they gave are listed below.

==================  ================================================================
Bad copy            Change
==================  ================================================================
``lef_pin``         LEF pin ``est_valid`` renamed ``est_valid_renamed``
``liberty_pin``     the same pin renamed in the slow Liberty model
``lef_topmetal2``   a 10 x 10 um TopMetal2 obstruction added to the LEF
``gds_topmetal2``   a 10 x 10 um box on layer 134/0 added to the GDS top cell
==================  ================================================================

::

   Bad copy lef_pin:
     FAIL: Liberty slow_1p08V_125C reads (1 fault)
     FAIL: netlist links (1 fault)
     FAIL: LEF pins match the netlist's ports (2 faults)
     FAIL: LEF pins match the GDS labels (2 faults)
     FAIL: read-back of build/views_dev/views_bad/lef_pin found 4 faults
   Bad copy liberty_pin:
     FAIL: Liberty slow_1p08V_125C reads (1 fault)
     FAIL: Liberty typ_1p20V_25C reads (8 faults)
     FAIL: Liberty fast_1p32V_m40C reads (8 faults)
     FAIL: netlist links (1 fault)
     FAIL: Liberty slow_1p08V_125C pins match the netlist's ports (2 faults)
     FAIL: read-back of build/views_dev/views_bad/liberty_pin found 5 faults
   Bad copy lef_topmetal2:
     FAIL: LEF TopMetal2 is free (1 fault)
     FAIL: read-back of build/views_dev/views_bad/lef_topmetal2 found 1 fault
   Bad copy gds_topmetal2:
     FAIL: GDS TopMetal2 is free, no shape on layers 133 and 134 (1 fault)
     FAIL: read-back of build/views_dev/views_bad/gds_topmetal2 found 1 fault
   The read-back check failed on every bad copy, as intended.

The readers themselves warn on the renamed pins (``ORD-2001``,
``ORD-2002``, and ``STA-1110`` when a later corner's model differs from
the slow one), so a renamed pin also fails the read items. A missing view
was tried once by hand and gave ``FAIL: views present``. A SPEF cut to its
first half gave ``FAIL`` on that corner's annotation.

7. Pin access
-------------

A chip-level run finds whether a router reaches every signal pin of the
abstract through the obstructions of section 2. Its abstract was written
from the routed database of make signoff at 770def6 by
``scripts/views_abstract.tcl``, run with OpenROAD as ``views.mk`` runs it
(14 s). The LEF target itself was not made, because it depends on the
flow's final database and would rebuild the flow. That abstract has the pins
of section 2, 105 on Metal2 (0.2 x 0.72 um) and 110 on Metal3 (0.72 x 0.2
um, two of them 0.8 x 0.3 um), with 36 on the west edge and 74 on the east.

``make pin-access`` (``scripts/pin_access.tcl``) reads the kit's technology
and cell LEF and the abstract, and builds a die of 3,202.4 x 2,226.5 um in
which the block is fixed 300 um from every edge. Each signal pin gets a net
of its own to a port on the die's edge that faces it, on the pin's layer and
at the pin's position. Tracks of Metal1 to Metal5 pass through the pin
centres, as in the block. Global and detailed routing then run on Metal2 to
Metal5 with four threads. The target reads whatever lies in ``VIEWS_DIR``
and passes only if every item below passes.

==============================================  ==================================================
Item                                            Condition
==============================================  ==================================================
LEF files present                               the kit's two LEF files and the abstract
every signal pin on the outline                 at least one pin, each on an edge
global route                                    completes
no pin access message from the router           no ``DRT-0073``, ``DRT-0183`` or "no access point"
detailed route                                  completes
no DRC violation in the route                   0 violations, 0 markers in ``route_drc.rpt``
every signal pin routed to its port             one connected set of wire shapes touches both
==============================================  ==================================================

The run took about 5 s and gave the figures below.

==============================  ===============================================
Figure                          Value
==============================  ===============================================
Signal pins                     215
Access points                   645, all planar, no pin without one
Routed pins                     215 of 215
Wire                            64,438 um (31,465 on Metal2, 32,973 on Metal3)
Vias                            0
DRC violations                  0
==============================  ===============================================

The router printed the lines below, and the check the lines after them::

   #macroGenAp            = 645
   #macroValidPlanarAp    = 645
   #macroValidViaAp       = 0
   #macroNoAp             = 0
   [INFO DRT-0199]   Number of violations = 0.
   PASS: LEF files present
   Signal pins: 215
   PASS: every signal pin on the outline
   PASS: global route
   PASS: no pin access message from the router
   PASS: detailed route
   PASS: no DRC violation in the route
   Routed pins: 215 of 215
   PASS: every signal pin routed to its port
   Pin access of build/flow/views/stc_detector.lef passed.

Every net is one straight wire on its pin's layer, which ends on the pin
0.13 um (Metal2) or 0.16 um (Metal3) inside the outline, under the
obstruction. The router therefore takes an obstruction inside the outline as
no barrier to a pin on the outline. An added Metal3 obstruction 1 um around
``est_data[0]``, cut at the outline, also passed. An obstruction of the
pin's own shape gave ``DRT-0073`` as soon as it reached 0.01 um past the
outline. No pin was unreachable, so no change to
``scripts/views_abstract.tcl`` is proposed.

``make pin-access-fails`` writes a copy of the abstract with a Metal3
obstruction that reaches 1 um past ``est_data[0]`` on every side
(``scripts/pin_access_block.py``), runs the check on it, and passes only if
the check fails and names that pin. It took 1 s. The check's log of the
copy ends with the lines below::

   FAIL: no pin access message from the router (1 fault)
     pin est_data[0]: [ERROR DRT-0073] No access point for detector/est_data[0] (stc_detector).
   FAIL: detailed route (1 fault)
     DRT-0073
   FAIL: pin access of build/flow/pin_access/blocked.lef found 2 faults

A missing abstract gave ``FAIL: LEF files present``. The last item was
tried once by hand on the routed chip, with the wire of ``clk`` removed and
that of ``est_data[0]`` cut short of its pin. It failed on both
(``pin clk (Metal3) has no wire``, ``pin est_data[0] (Metal3) is not
connected to its port``). The DRC item was not seen to fail.

8. Unchecked
------------

The following points were not checked or remain open.

- The database of f72a1a6 is not signed off. The models describe its port
  paths as they are. Paths inside the block, setup misses included, do not
  appear in them.
- The chip-level run of section 7 reads the abstract alone and routes
  signals only, with OpenROAD. Whether other routers pass the obstruction
  over the pins in the same way, and whether the chip's grid can drop
  TopVia2 on the supply straps, which lie under the TopMetal1 obstruction,
  was not tried. Its routes are straight, so it says nothing about
  congestion at the block's edge.
- The abstract carries no antenna data (no ``ANTENNA`` statement), and
  the models carry no port limits of slew or capacitance. The chip must
  protect the block's inputs from antenna effects by its own means.
- The models are of the functional mode only. Scan shift is described by
  ``stc_detector_shift.sdc`` alone. Setup and hold constraints in the models
  are scalar, written for an ideal input edge, and no comparison with flat
  timing of the netlist and SPEF was run.
- The read-back compares names, directions, layers, the outline and label
  positions. It does not compare the LEF with the DEF, the SPEF's values
  with another extraction, or the SDC's budgets with the specification's
  figures.

9. Release 1.1
--------------

``make views`` and ``make views-check`` ran as steps of ``make signoff`` at
dfb4708 (release 1.1) on its final database and sign-off's extraction of
it, and every read-back item of section 5 passed. Each Liberty model is
written in a session of its own with only its corner loaded, and the
read-back found the corners in order, with the worst clock-to-output at
4.873 ns (slow), 3.075 ns (typical) and 2.030 ns (fast), so the fast
model does not carry the slow corner's delays. The pin access run of
section 7 routed every signal pin of that abstract with no pin access
message and no DRC violation, and failed on the blocked pin
``est_data[0]``, as intended. The first point of section 8 applies to the
database of f72a1a6 only; the database of release 1.1 passed sign-off.

10. Release 1.2
---------------

``make views``, ``make views-check``, ``make pin-access`` and ``make
pin-access-fails`` ran as steps of ``make signoff`` at e10ab16 (release
1.2) on its final database and sign-off's extraction of it. All 31
read-back items of section 5 passed, the read-back ended with ``Read-back
of build/flow/views passed.``, and the abstract holds the pins of section
2 (105 on Metal2 and 110 on Metal3) with obstructions on Metal1 to
TopMetal1. Each mode's SDC stands against the reference pins
``loop/gains/accumulator[53]`` (``clk``) and ``port/reg_rdata[21]``
(``reg_clk``) at the slow corner, with 422 port delays in ``func`` and 418
in ``shift``. The worst clock-to-output of the models is listed below
beside that of release 1.1.

=================  ===================  ===================
Corner             dfb4708 (1.1)        e10ab16 (1.2)
=================  ===================  ===================
slow_1p08V_125C    4.873 ns             4.470 ns
typ_1p20V_25C      3.075 ns             2.850 ns
fast_1p32V_m40C    2.030 ns             1.925 ns
=================  ===================  ===================

The corners are in order, so each model carries its own corner's delays.
The pin access run of section 7 on the abstract of e10ab16 gave the
figures below, the same as those of section 7.

==============================  ===============================================
Figure                          Value
==============================  ===============================================
Signal pins                     215
Access points                   645, all planar, no pin without one
Routed pins                     215 of 215
Wire                            64,438 um (31,465 on Metal2, 32,973 on Metal3)
Vias                            0
DRC violations                  0
==============================  ===============================================

Every item of the check passed, with no pin access message from the
router. The blocked copy failed as intended, on the pin named::

   FAIL: no pin access message from the router (1 fault)
     pin est_data[0]: [ERROR DRT-0073] No access point for detector/est_data[0] (stc_detector).
   FAIL: detailed route (1 fault)
     DRT-0073
   FAIL: pin access of build/flow/pin_access/blocked.lef found 2 faults

The deliberate failures of section 6 (``make views-check-fails``) are not
a step of ``make signoff`` and were not run on this database. The first
point of section 8 applies to the database of f72a1a6 only, since the
database of release 1.2 passed sign-off.

11. Release 1.3
---------------

``make views``, ``make views-check``, ``make pin-access`` and ``make
pin-access-fails`` ran as steps of ``make signoff`` at 383d144 (release
1.3) on its final database and sign-off's extraction of it. The read-back
ended with ``Read-back of build/flow/views passed.``. Each mode's SDC
stands against the reference pins ``estimator/lanes[2].lane/k3[19]``
(``clk``) and ``port/acknowledge_sync/data_out`` (``reg_clk``) at the slow
corner, with 422 port delays in ``func`` and 418 in ``shift``. The worst
clock-to-output of the models is listed below beside that of release 1.2.

=================  ===================  ===================
Corner             e10ab16 (1.2)        383d144 (1.3)
=================  ===================  ===================
slow_1p08V_125C    4.470 ns             4.328 ns
typ_1p20V_25C      2.850 ns             2.786 ns
fast_1p32V_m40C    1.925 ns             1.875 ns
=================  ===================  ===================

The pin access run routed the abstract's 215 signal pins with 64,438 um
of wire (31,465 um on Metal2 and 32,973 um on Metal3) and no violation,
with no pin access message from the router, and the blocked copy failed
as intended, on ``est_data[0]``.
