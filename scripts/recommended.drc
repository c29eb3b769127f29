# ============================================================================
# recommended.drc
# The kit's recommended rule on wide TopMetal2 lines, as a KLayout deck
# ============================================================================
#
# TM2.bR: beside a TopMetal2 line wider than 5.0 um, another TopMetal2 shape
# keeps 5.0 um of space where the two run side by side for more than 50.0 um
# (not checked inside inductor areas). The kit's main deck holds the rule
# among its recommended ones, but there each wide line's own copy shields
# its neighbour from the check: it marked neither the bad pair of
# scripts/recommended_rules.py's probe nor the chip's ring loops 3 um apart.
# The chip's core ring and straps are such wide lines.
#
# The values are read from the kit's rule table at run time. Sign-off runs
# this deck among its own ([decks] own in signoff/chip.toml and lane.toml),
# and scripts/recommended_rules.py runs it alone:
#
#   klayout -b -r scripts/recommended.drc -rd input=GDS -rd top_cell=CELL \
#       -rd report=REPORT.lyrdb

require "json"

table_path = File.join(ENV["PDK_ROOT"].to_s, "ihp-sg13g2", "libs.tech", "klayout", "tech",
                       "drc", "rule_decks", "sg13g2_tech_default.json")
File.file?(table_path) || raise("no rule table at #{table_path}")
rules = JSON.parse(File.read(table_path))["drc_rules"]
space, width, run = ["TM2_bR", "TM2_bR_w", "TM2_bR_cr"].map do |name|
  rules.key?(name) || raise("the kit's rule table has no #{name}")
  rules[name].to_f
end

source($input, $top_cell)
report("Recommended rules", $report)
deep

topmetal2 = input(134, 0)
inductor  = input(27, 0)

# Wide parts: what survives shrinking by half the width and growing back
wide = topmetal2.not(inductor).sized(-(width / 2.0).um).sized((width / 2.0).um)

# Every wide line is on both layers, and the copy of a line shields its
# neighbour from the check unless the check is transparent; each pair of
# lines then gives two markers, one seen from each side
topmetal2.sep(wide, space.um, projection_limits(run.um + 0.001.um, nil), transparent).output(
  "TM2.bR",
  "Min. space beside a TopMetal2 line wider than #{width} um, over a parallel run " \
  "of more than #{run} um, is #{space} um")
