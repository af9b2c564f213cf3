# ----------------------------------------------------------------------
# needlefish_bf_lp.power.toml
# Supply feed points, written by scripts/power_sources.py
# ----------------------------------------------------------------------

[power]
mode = "func"
sources.VDD = [
  ["M7", 3.880, 21.600],
  ["M7", 3.880, 64.800],
  ["M7", 3.880, 108.000],
  ["M7", 3.880, 151.200],
  ["M7", 3.880, 194.400],
  ["M7", 3.880, 237.600],
  ["M7", 3.880, 280.800],
  ["M7", 3.880, 324.000],
  ["M7", 14.680, 21.600],
  ["M7", 14.680, 64.800],
  ["M7", 14.680, 108.000],
  ["M7", 14.680, 151.200],
  ["M7", 14.680, 194.400],
  ["M7", 14.680, 237.600],
  ["M7", 14.680, 280.800],
  ["M7", 14.680, 324.000],
  ["M7", 25.480, 21.600],
  ["M7", 25.480, 64.800],
  ["M7", 25.480, 108.000],
  ["M7", 25.480, 151.200],
  ["M7", 25.480, 194.400],
  ["M7", 25.480, 237.600],
  ["M7", 25.480, 280.800],
  ["M7", 25.480, 324.000],
  ["M7", 36.280, 21.600],
  ["M7", 36.280, 64.800],
  ["M7", 36.280, 108.000],
  ["M7", 36.280, 151.200],
  ["M7", 36.280, 194.400],
  ["M7", 36.280, 237.600],
  ["M7", 36.280, 280.800],
  ["M7", 36.280, 324.000],
  ["M7", 47.080, 21.600],
  ["M7", 47.080, 64.800],
  ["M7", 47.080, 108.000],
  ["M7", 47.080, 151.200],
  ["M7", 47.080, 194.400],
  ["M7", 47.080, 237.600],
  ["M7", 47.080, 280.800],
  ["M7", 47.080, 324.000],
  ["M7", 57.880, 21.600],
  ["M7", 57.880, 64.800],
  ["M7", 57.880, 108.000],
  ["M7", 57.880, 151.200],
  ["M7", 57.880, 194.400],
  ["M7", 57.880, 237.600],
  ["M7", 57.880, 280.800],
  ["M7", 57.880, 324.000],
  ["M7", 68.680, 21.600],
  ["M7", 68.680, 64.800],
  ["M7", 68.680, 108.000],
  ["M7", 68.680, 151.200],
  ["M7", 68.680, 194.400],
  ["M7", 68.680, 237.600],
  ["M7", 68.680, 280.800],
  ["M7", 68.680, 324.000],
  ["M7", 79.480, 21.600],
  ["M7", 79.480, 64.800],
  ["M7", 79.480, 108.000],
  ["M7", 79.480, 151.200],
  ["M7", 79.480, 194.400],
  ["M7", 79.480, 237.600],
  ["M7", 79.480, 280.800],
  ["M7", 79.480, 324.000],
  ["M7", 90.280, 21.600],
  ["M7", 90.280, 64.800],
  ["M7", 90.280, 108.000],
  ["M7", 90.280, 151.200],
  ["M7", 90.280, 194.400],
  ["M7", 90.280, 237.600],
  ["M7", 90.280, 280.800],
  ["M7", 90.280, 324.000],
  ["M7", 101.080, 21.600],
  ["M7", 101.080, 64.800],
  ["M7", 101.080, 108.000],
  ["M7", 101.080, 151.200],
  ["M7", 111.880, 21.600],
  ["M7", 111.880, 64.800],
  ["M7", 111.880, 108.000],
  ["M7", 111.880, 151.200],
  ["M7", 122.680, 21.600],
  ["M7", 122.680, 64.800],
  ["M7", 122.680, 108.000],
  ["M7", 122.680, 151.200],
  ["M7", 133.480, 21.600],
  ["M7", 133.480, 64.800],
  ["M7", 133.480, 108.000],
  ["M7", 133.480, 151.200],
  ["M7", 144.280, 21.600],
  ["M7", 144.280, 64.800],
  ["M7", 144.280, 108.000],
  ["M7", 144.280, 151.200],
  ["M7", 155.080, 21.600],
  ["M7", 155.080, 64.800],
  ["M7", 155.080, 108.000],
  ["M7", 155.080, 151.200],
  ["M7", 165.880, 21.600],
  ["M7", 165.880, 64.800],
  ["M7", 165.880, 108.000],
  ["M7", 165.880, 151.200],
  ["M7", 176.680, 21.600],
  ["M7", 176.680, 64.800],
  ["M7", 176.680, 108.000],
  ["M7", 176.680, 151.200],
]
sources.VSS = [
  ["M7", 3.080, 21.600],
  ["M7", 3.080, 64.800],
  ["M7", 3.080, 108.000],
  ["M7", 3.080, 151.200],
  ["M7", 3.080, 194.400],
  ["M7", 3.080, 237.600],
  ["M7", 3.080, 280.800],
  ["M7", 3.080, 324.000],
  ["M7", 13.880, 21.600],
  ["M7", 13.880, 64.800],
  ["M7", 13.880, 108.000],
  ["M7", 13.880, 151.200],
  ["M7", 13.880, 194.400],
  ["M7", 13.880, 237.600],
  ["M7", 13.880, 280.800],
  ["M7", 13.880, 324.000],
  ["M7", 24.680, 21.600],
  ["M7", 24.680, 64.800],
  ["M7", 24.680, 108.000],
  ["M7", 24.680, 151.200],
  ["M7", 24.680, 194.400],
  ["M7", 24.680, 237.600],
  ["M7", 24.680, 280.800],
  ["M7", 24.680, 324.000],
  ["M7", 35.480, 21.600],
  ["M7", 35.480, 64.800],
  ["M7", 35.480, 108.000],
  ["M7", 35.480, 151.200],
  ["M7", 35.480, 194.400],
  ["M7", 35.480, 237.600],
  ["M7", 35.480, 280.800],
  ["M7", 35.480, 324.000],
  ["M7", 46.280, 21.600],
  ["M7", 46.280, 64.800],
  ["M7", 46.280, 108.000],
  ["M7", 46.280, 151.200],
  ["M7", 46.280, 194.400],
  ["M7", 46.280, 237.600],
  ["M7", 46.280, 280.800],
  ["M7", 46.280, 324.000],
  ["M7", 57.080, 21.600],
  ["M7", 57.080, 64.800],
  ["M7", 57.080, 108.000],
  ["M7", 57.080, 151.200],
  ["M7", 57.080, 194.400],
  ["M7", 57.080, 237.600],
  ["M7", 57.080, 280.800],
  ["M7", 57.080, 324.000],
  ["M7", 67.880, 21.600],
  ["M7", 67.880, 64.800],
  ["M7", 67.880, 108.000],
  ["M7", 67.880, 151.200],
  ["M7", 67.880, 194.400],
  ["M7", 67.880, 237.600],
  ["M7", 67.880, 280.800],
  ["M7", 67.880, 324.000],
  ["M7", 78.680, 21.600],
  ["M7", 78.680, 64.800],
  ["M7", 78.680, 108.000],
  ["M7", 78.680, 151.200],
  ["M7", 78.680, 194.400],
  ["M7", 78.680, 237.600],
  ["M7", 78.680, 280.800],
  ["M7", 78.680, 324.000],
  ["M7", 89.480, 21.600],
  ["M7", 89.480, 64.800],
  ["M7", 89.480, 108.000],
  ["M7", 89.480, 151.200],
  ["M7", 89.480, 194.400],
  ["M7", 89.480, 237.600],
  ["M7", 89.480, 280.800],
  ["M7", 89.480, 324.000],
  ["M7", 100.280, 21.600],
  ["M7", 100.280, 64.800],
  ["M7", 100.280, 108.000],
  ["M7", 100.280, 151.200],
  ["M7", 111.080, 21.600],
  ["M7", 111.080, 64.800],
  ["M7", 111.080, 108.000],
  ["M7", 111.080, 151.200],
  ["M7", 121.880, 21.600],
  ["M7", 121.880, 64.800],
  ["M7", 121.880, 108.000],
  ["M7", 121.880, 151.200],
  ["M7", 132.680, 21.600],
  ["M7", 132.680, 64.800],
  ["M7", 132.680, 108.000],
  ["M7", 132.680, 151.200],
  ["M7", 143.480, 21.600],
  ["M7", 143.480, 64.800],
  ["M7", 143.480, 108.000],
  ["M7", 143.480, 151.200],
  ["M7", 154.280, 21.600],
  ["M7", 154.280, 64.800],
  ["M7", 154.280, 108.000],
  ["M7", 154.280, 151.200],
  ["M7", 165.080, 21.600],
  ["M7", 165.080, 64.800],
  ["M7", 165.080, 108.000],
  ["M7", 165.080, 151.200],
  ["M7", 175.880, 21.600],
  ["M7", 175.880, 64.800],
  ["M7", 175.880, 108.000],
  ["M7", 175.880, 151.200],
]
