# written by scripts/power_sources.tcl from the final DEF (make power-sources), not by hand
# feed points of the static drop analysis: one on every M9 strap under each bump pad of its net
[power]
sources.VDD = [
  ["M9", 7.080, 25.415],
  ["M9", 15.080, 25.415],
  ["M9", 55.080, 25.415],
  ["M9", 63.080, 25.415],
  ["M9", 71.080, 25.415],
  ["M9", 111.080, 25.415],
  ["M9", 119.080, 25.415],
  ["M9", 7.080, 75.415],
  ["M9", 15.080, 75.415],
  ["M9", 55.080, 75.415],
  ["M9", 63.080, 75.415],
  ["M9", 71.080, 75.415],
  ["M9", 111.080, 75.415],
  ["M9", 119.080, 75.415],
  ["M9", 7.080, 125.415],
  ["M9", 15.080, 125.415],
  ["M9", 55.080, 125.415],
  ["M9", 63.080, 125.415],
  ["M9", 71.080, 125.415],
  ["M9", 111.080, 125.415],
  ["M9", 119.080, 125.415],
  ["M9", 7.080, 175.415],
  ["M9", 15.080, 175.415],
  ["M9", 55.080, 175.415],
  ["M9", 63.080, 175.415],
  ["M9", 71.080, 175.415],
  ["M9", 111.080, 175.415],
  ["M9", 119.080, 175.415],
  ["M9", 7.080, 225.415],
  ["M9", 15.080, 225.415],
  ["M9", 55.080, 225.415],
  ["M9", 63.080, 225.415],
  ["M9", 71.080, 225.415],
  ["M9", 111.080, 225.415],
  ["M9", 119.080, 225.415],
]
sources.VSS = [
  ["M9", 35.080, 50.415],
  ["M9", 43.080, 50.415],
  ["M9", 83.080, 50.415],
  ["M9", 91.080, 50.415],
  ["M9", 35.080, 100.415],
  ["M9", 43.080, 100.415],
  ["M9", 83.080, 100.415],
  ["M9", 91.080, 100.415],
  ["M9", 35.080, 150.415],
  ["M9", 43.080, 150.415],
  ["M9", 83.080, 150.415],
  ["M9", 91.080, 150.415],
  ["M9", 35.080, 200.415],
  ["M9", 43.080, 200.415],
  ["M9", 83.080, 200.415],
  ["M9", 91.080, 200.415],
]
