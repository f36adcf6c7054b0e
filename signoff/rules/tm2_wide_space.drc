# TopMetal2 space beside a wide line: the kit's rule TM2.bR (design rules, section 5.25 TopMetal2):
# lines at least 5.0 um apart where one of them is wider than 5.0 um and their parallel run is
# longer than 50.0 um (the rule leaves out inductor regions, and this design has none).
# The kit's deck as installed makes this rule as a two-layer separation between TopMetal2 and its
# wide parts, and reports nothing on two 12 um lines 2 um apart over 200 um
# (scripts/probes/topmetal2_probe.py). Here every facing pair of TopMetal2 edges under 5.0 um apart
# over more than 50.0 um is taken, in the projection metric, and kept where one of its two edges
# belongs to a part of TopMetal2 wider than 5.0 um (what an opening by 2.5 um keeps).
# Run by the sign-off command as an own deck ([decks] own), which passes input, top_cell and report.
source($input, $top_cell)
report("TopMetal2 space beside a wide line (TM2.bR)", $report)
deep

topmetal2 = polygons(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
pairs = topmetal2.space(5.0.um, projection, projection_limits(50.001.um, nil))
markers = pairs.polygons(0.001.um).interacting(wide)
markers.output("TM2.bR", "Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
