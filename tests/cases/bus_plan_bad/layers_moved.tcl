# BUS GROUPS
set bus_groups {
  north  {banks {0 1 2 3}   region {78.0 119.0 98.0 129.0}}
  corner {banks {4 5 6 7}   region {66.0 90.0 86.0 100.0}}
  east   {banks {8 9 10 11} region {139.0 92.0 159.0 102.0}}
}

# BUS LAYERS
# M6 and M7 only, so the M5 runs of the routed buses depart from it.
set bus_layers M6-M7
