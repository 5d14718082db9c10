# BUS GROUPS
# Each arm's six banks and the corner quadrant's four send their candidates
# to the tournament and take the verdicts back through stations in a region
# of their own, about two thirds of the way from the group's candidate
# registers to the tournament at the notch corner. A region is sized for its
# group's station cells at about 40% density. The figures are die
# coordinates in um.
set bus_groups {
  north  {banks {0 1 2 3 4 5}       region {96.0 128.0 116.0 143.0}}
  corner {banks {6 7 8 9}           region {66.0 90.0 86.0 100.0}}
  east   {banks {10 11 12 13 14 15} region {118.0 62.0 138.0 77.0}}
}

# BUS LAYERS
# The long runs of the candidate and verdict buses go on M5 to M7, over the
# macros and above the channels' local wiring; only the ways into pins leave
# that range.
set bus_layers M5-M7
