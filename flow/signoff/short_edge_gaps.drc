# Gaps at short edges on M1, M2 and M3
#
# The ASAP7 design rule deck of the flow sorts the markers of each spacing check by the edges that a
# marker touches: a gap is judged as two long edges (M*.S.1, 18 nm) only where its marker touches no
# edge of 36 nm or less, and as a tip facing a side (M*.S.2, 25 nm) only where it touches no edge
# over 36 nm. A gap between a wire's end and the side of another wire touches both kinds, so no rule
# judges it, and a gap between two long edges is not judged where one of them ends within it.
# This script measures every gap by the lengths of the two facing edges themselves, with the bars
# of the kit's design rule manual (M1-M3 design rules, Table 3.12.1), which hold on M1 to M3:
#   both edges over 36 nm                 18 nm   (S.1)
#   one edge over 36 nm, the other not    25 nm   (S.2)
#   both edges 24 nm to 36 nm             27 nm   (S.3)
#   both edges under 24 nm                31 nm   (S.4)
#   one edge under 24 nm, one 24 to 36    31 nm   (S.5)
# Gaps are measured face to face (projection), as the rule texts give them; corner-to-corner gaps
# are the rules M*.S.6, which the deck judges.
#
#   klayout -b -r flow/signoff/short_edge_gaps.drc -rd gds=FILE -rd top=CELL -rd report=FILE.lyrdb
#
# The sign-off command's drc passes the GDS as input and the cell as top_cell instead.
#
# Each category is a report category named after its rule, with one item per gap; the caller
# counts them.

source($gds || $input, $top || $top_cell)
report("Gaps at short edges on M1 to M3", $report)
deep
threads(($threads || "8").to_i)

[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, layer|
  edges = input(layer, 0).edges
  long = edges.with_length(36.nm + 1.dbu, nil)
  short = edges.with_length(nil, 36.nm + 1.dbu)
  mid = short.with_length(24.nm, nil)
  tiny = short.with_length(nil, 24.nm)
  long.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1: two edges over 36 nm, under 18 nm apart")
  short.separation(long, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2: an edge of 36 nm or less and one over 36 nm, under 25 nm apart")
  mid.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3: two edges of 24 nm to 36 nm, under 27 nm apart")
  tiny.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4: two edges under 24 nm, under 31 nm apart")
  tiny.separation(mid, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5: an edge under 24 nm and one of 24 nm to 36 nm, under 31 nm apart")
end
