# Power strap plan

# Straps shared by the grid and the pin placer, in um: layer width spacing pitch offset
set ::grid_straps {
  M5 0.12 0.072 5.4 0.300
  M6 0.288 0.096 5.4 0.513
  M7 0.544 0.128 10.8 2.0
  M8 1.6 0.4 21.6 4.0
  M9 1.6 0.4 21.6 4.0
}
