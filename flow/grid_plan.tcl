# Power strap plan

# Straps shared by the grid and the pin placer, in um: layer width spacing pitch offset
# M8 runs at half the pitch of M9, because with both at 21.6 um the static drop on VDD reached 3.06% under the
# macro row; at 10.8 um it falls to 1.3% (VSS 2.4%) on the same routed layout. M8 carries no signals.
set ::grid_straps {
  M5 0.12 0.072 5.4 0.300
  M6 0.288 0.096 5.4 0.513
  M7 0.544 0.128 10.8 2.0
  M8 1.6 0.4 10.8 4.0
  M9 1.6 0.4 21.6 4.0
}
