# written by scripts/power_sources.tcl from the final DEF (make power-sources), not by hand
# feed points of the static drop analysis: one on every M9 strap under each bump pad of its net
[power]
sources.VDD = [
  ["M9", 4.980, 25.415],
  ["M9", 10.380, 25.415],
  ["M9", 15.780, 25.415],
  ["M9", 21.180, 25.415],
  ["M9", 58.980, 25.415],
  ["M9", 64.380, 25.415],
  ["M9", 69.780, 25.415],
  ["M9", 107.580, 25.415],
  ["M9", 112.980, 25.415],
  ["M9", 118.380, 25.415],
  ["M9", 4.980, 75.415],
  ["M9", 10.380, 75.415],
  ["M9", 15.780, 75.415],
  ["M9", 21.180, 75.415],
  ["M9", 58.980, 75.415],
  ["M9", 64.380, 75.415],
  ["M9", 69.780, 75.415],
  ["M9", 107.580, 75.415],
  ["M9", 112.980, 75.415],
  ["M9", 118.380, 75.415],
  ["M9", 4.980, 125.415],
  ["M9", 10.380, 125.415],
  ["M9", 15.780, 125.415],
  ["M9", 21.180, 125.415],
  ["M9", 58.980, 125.415],
  ["M9", 64.380, 125.415],
  ["M9", 69.780, 125.415],
  ["M9", 107.580, 125.415],
  ["M9", 112.980, 125.415],
  ["M9", 118.380, 125.415],
  ["M9", 4.980, 175.415],
  ["M9", 10.380, 175.415],
  ["M9", 15.780, 175.415],
  ["M9", 21.180, 175.415],
  ["M9", 58.980, 175.415],
  ["M9", 64.380, 175.415],
  ["M9", 69.780, 175.415],
  ["M9", 107.580, 175.415],
  ["M9", 112.980, 175.415],
  ["M9", 118.380, 175.415],
  ["M9", 4.980, 225.415],
  ["M9", 10.380, 225.415],
  ["M9", 15.780, 225.415],
  ["M9", 21.180, 225.415],
  ["M9", 58.980, 225.415],
  ["M9", 64.380, 225.415],
  ["M9", 69.780, 225.415],
  ["M9", 107.580, 225.415],
  ["M9", 112.980, 225.415],
  ["M9", 118.380, 225.415],
]
sources.VSS = [
  ["M9", 29.280, 50.415],
  ["M9", 34.680, 50.415],
  ["M9", 40.080, 50.415],
  ["M9", 45.480, 50.415],
  ["M9", 83.280, 50.415],
  ["M9", 88.680, 50.415],
  ["M9", 94.080, 50.415],
  ["M9", 29.280, 100.415],
  ["M9", 34.680, 100.415],
  ["M9", 40.080, 100.415],
  ["M9", 45.480, 100.415],
  ["M9", 83.280, 100.415],
  ["M9", 88.680, 100.415],
  ["M9", 94.080, 100.415],
  ["M9", 29.280, 150.415],
  ["M9", 34.680, 150.415],
  ["M9", 40.080, 150.415],
  ["M9", 45.480, 150.415],
  ["M9", 83.280, 150.415],
  ["M9", 88.680, 150.415],
  ["M9", 94.080, 150.415],
  ["M9", 29.280, 200.415],
  ["M9", 34.680, 200.415],
  ["M9", 40.080, 200.415],
  ["M9", 45.480, 200.415],
  ["M9", 83.280, 200.415],
  ["M9", 88.680, 200.415],
  ["M9", 94.080, 200.415],
]
