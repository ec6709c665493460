# Every supply shape, tile pins included, must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
