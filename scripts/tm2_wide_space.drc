# TopMetal2 space beside a wide line (SG13G2 layout rules, TopMetal2, rule
# TM2.bR): 5.0 um between a TopMetal2 line wider than 5.0 um and any other
# TopMetal2, where they run side by side for more than 50.0 um, outside IND.
#
# The space is measured on all of TopMetal2, and an edge pair counts where
# one of its two edges runs along a part wider than 5.0 um for more than
# 50.0 um, so two wide lines that face each other count as well as a wide
# line beside a narrow one.
#
# Run by sign-off as an own deck ($input, $top_cell, $report), and by
# scripts/tm2_space.sh on any GDS.
source($input, $top_cell)
report("TopMetal2 space beside a wide line", $report)
flat

space = 5.0
width = 5.0
run = 50.0

lines = input(134, 0).not(input(27, 0)).merged
# an opening by half the width keeps the parts wider than the width
wide = lines.sized(-(width / 2).um).sized((width / 2).um)
wide_edges = (wide.edges & lines.edges).data
pairs = lines.space(space.um, projection, projection_limits((run + 0.001).um, nil)).data

# length of an edge that lies on the outline of a wide part
along_wide = lambda do |edge|
  length = 0
  (RBA::Edges::new(edge) & wide_edges).each { |part| length += part.length }
  length
end

# edges are in database units
run_dbu = run / dbu
kept = RBA::EdgePairs::new
pairs.each do |pair|
  if along_wide.call(pair.first) > run_dbu || along_wide.call(pair.second) > run_dbu
    kept.insert(pair)
  end
end
DRC::DRCLayer::new(self, kept).output("TM2.bR",
  "TopMetal2 space beside a line wider than #{width} um over a run of more than #{run} um: #{space} um")
