# BUS GROUPS
# The north region is moved into the east arm's channel, far from where the
# floorplan put the north stations.
set bus_groups {
  north  {banks {0 1 2 3}   region {180.0 20.0 200.0 30.0}}
  corner {banks {4 5 6 7}   region {66.0 90.0 86.0 100.0}}
  east   {banks {8 9 10 11} region {139.0 92.0 159.0 102.0}}
}

# BUS LAYERS
set bus_layers M5-M7
