# coastline: TopMetal2 space beside a wide line, wide line to wide line (KLayout DRC)
#
# The kit's recommended rule TM2.bR (5 um space where one line is wider than 5 um and the run is more than
# 50 um) compares TopMetal2 with its wide part in one two-layer separation, and that reports a narrow line
# beside a wide one but not two wide lines side by side. This runs the second case: the space between the
# wide parts themselves, over the same run, outside IND. Run with -rd input=GDS -rd topcell=NAME -rd report=LYRDB.
source($input, $topcell)
report("TopMetal2 wide to wide space", $report)
deep
tm2 = input(134, 0).not(input(27, 0))
wide = tm2.sized(-2.5.um).sized(2.5.um)
log("coastline: TopMetal2 #{tm2.count} polygons, #{wide.count} with a part wider than 5 um")
wide.space(5.um, projection_limits(50.001.um, nil)).output("TM2.bR_wide",
  "TopMetal2 space between two lines wider than 5 um over a run of more than 50 um is 5.0 um")
log("coastline: Executing rule TM2.bR_wide")
