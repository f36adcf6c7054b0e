=====================================================
R45a: antenna check on release 1.6's engine GDS
=====================================================

What was run
============

The engine was built again from the files of commit a505aff (release 1.6's
sources and flow, run R44's commit with documents only changed after it) with
``make engine-final``, 8 threads a stage, in an empty build folder. Whether its
GDS equals R44's was not compared. ``make antenna-check-engine`` (the kit's
antenna deck edited at run time so that a driver or a diode protects a gate only
from the metal on which it joins the gate's net, then
``scripts/antenna_check.py --stand 220``) ran on that GDS; the deck took about
five minutes at 8 threads.

Result
======

FAIL, two gates (``runs/antenna/r45a_lzmf_engine.txt``):

====================================  =======  =========================================
gate place (engine coordinates, um)   ratio    first over the limit of 200
====================================  =======  =========================================
x 743.0 to 743.1, y 662.1 to 662.6    228.6    Metal4 (Metal2 63.5, Metal3 17.0,
                                               Metal4 147.1)
x 743.0 to 743.1, y 663.7 to 664.6    228.6    Metal4
====================================  =======  =========================================

Both lie inside ``u_history.u_macro``, on the net of its ``B_ADDR[1]`` pin
(run record R38, section Antenna probe, placed them there by wire lengths; the
deck names no net). Every rule from Metal4 to TopMetal2 lists them. The top
contains four instances of this engine, so the same gates stand in each; the
check was not run on the top's GDS, which was not built again here.

This is the figure that release 1.6 carries under this count. Sign-off's
antenna check and the kit's unedited deck pass release 1.6 at both levels
(run R44).

Not run
=======

The check on the top's GDS; any layout with more diodes. The flow of this
commit puts diodes at three SRAM input pins of the engine only
(``flow/lzmf_engine/spares.tcl``), not at ``B_ADDR[1]``. A stage that puts a
diode beside every SRAM input pin of a routed database was tried on this
engine's routed database and is not in this commit's flow: with the routed
cells locked, the detailed placer moved none of the 936 new diodes ("Total
cells: 0", with and without snapping them to the site grid first) and
``check_placement`` stopped (DPL-0033); with the routed cells left free it
legalised them (27,366 cells considered, 16.3 um at most, 862 nets to route
again).

Trial R45e
==========

R45e ran that stage in the flow of commit 70110db, which is not part of this
commit's history, on the same routed engine: 936 diodes before the hold repair
(862 nets routed again, 0 router violations, 0 nets over the router's antenna
count) and 3 after it (18 nets). The hold stage's first pass read +0.105 ns
setup and +0.049 ns hold on the extraction of the diodes' layout (the flow's
own timing, not sign-off's). ``make antenna-check-engine`` on R45e's engine GDS
passes with no gate listed (``runs/antenna/r45e_lzmf_engine.txt``). No
sign-off run, flat timing or top was run on it.

.. figure:: pictures/r45e_engine.png

   R45e's final engine, 1 um a pixel (``flow/spare_picture.tcl``): antenna
   diodes in red along the macros' pin edges, spare clusters in green.
