# BUS GROUPS
# Each group of four banks sends its candidates to the tournament and takes
# the verdicts back through stations in a region of its own. A region lies
# about two thirds of the way from the group's candidate registers to the
# tournament at the notch corner, because the stage after the station also
# holds the tournament's first logic. The placer keeps other cells out of a
# region, so each is sized for its 221 cells at about 40% density. The
# figures are die coordinates in um.
set bus_groups {
  north  {banks {0 1 2 3}   region {78.0 119.0 98.0 129.0}}
  corner {banks {4 5 6 7}   region {66.0 90.0 86.0 100.0}}
  east   {banks {8 9 10 11} region {139.0 92.0 159.0 102.0}}
}

# BUS LAYERS
# The long runs of the candidate and verdict buses go on M5 to M7, over the
# macros and above the channels' local wiring; only the ways into pins leave
# that range.
set bus_layers M5-M7
