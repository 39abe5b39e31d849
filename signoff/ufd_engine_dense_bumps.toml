# Written by scripts/bump_worst.py from build/dense/final/ufd_engine_dense.def, offset (27.5, 16.0) um, whole pads only.
# Bumps: VDD (27.5, 16.0), VSS (27.5, 66.0), VSS (77.5, 16.0), VDD (77.5, 66.0), VDD (127.5, 16.0), VSS (127.5, 66.0)
[power]
sources.VDD = [
  ["M9", 31.945, 8.000], ["M9", 31.945, 12.000], ["M9", 31.945, 16.000], ["M9", 31.945, 20.000],
  ["M9", 31.945, 24.000], ["M9", 26.389, 8.000], ["M9", 26.389, 12.000], ["M9", 26.389, 16.000],
  ["M9", 26.389, 20.000], ["M9", 26.389, 24.000], ["M9", 20.833, 8.000], ["M9", 20.833, 12.000],
  ["M9", 20.833, 16.000], ["M9", 20.833, 20.000], ["M9", 20.833, 24.000], ["M9", 81.949, 58.000],
  ["M9", 81.949, 62.000], ["M9", 81.949, 66.000], ["M9", 81.949, 70.000], ["M9", 81.949, 74.000],
  ["M9", 76.393, 58.000], ["M9", 76.393, 62.000], ["M9", 76.393, 66.000], ["M9", 76.393, 70.000],
  ["M9", 76.393, 74.000], ["M9", 70.837, 58.000], ["M9", 70.837, 62.000], ["M9", 70.837, 66.000],
  ["M9", 70.837, 70.000], ["M9", 70.837, 74.000], ["M9", 131.953, 8.000], ["M9", 131.953, 12.000],
  ["M9", 131.953, 16.000], ["M9", 131.953, 20.000], ["M9", 131.953, 24.000], ["M9", 126.397, 8.000],
  ["M9", 126.397, 12.000], ["M9", 126.397, 16.000], ["M9", 126.397, 20.000], ["M9", 126.397, 24.000],
  ["M9", 120.841, 8.000], ["M9", 120.841, 12.000], ["M9", 120.841, 16.000], ["M9", 120.841, 20.000],
  ["M9", 120.841, 24.000],
]
sources.VSS = [
  ["M9", 29.167, 58.000], ["M9", 29.167, 62.000], ["M9", 29.167, 66.000], ["M9", 29.167, 70.000],
  ["M9", 29.167, 74.000], ["M9", 23.611, 58.000], ["M9", 23.611, 62.000], ["M9", 23.611, 66.000],
  ["M9", 23.611, 70.000], ["M9", 23.611, 74.000], ["M9", 79.171, 8.000], ["M9", 79.171, 12.000],
  ["M9", 79.171, 16.000], ["M9", 79.171, 20.000], ["M9", 79.171, 24.000], ["M9", 73.615, 8.000],
  ["M9", 73.615, 12.000], ["M9", 73.615, 16.000], ["M9", 73.615, 20.000], ["M9", 73.615, 24.000],
  ["M9", 129.175, 58.000], ["M9", 129.175, 62.000], ["M9", 129.175, 66.000], ["M9", 129.175, 70.000],
  ["M9", 129.175, 74.000], ["M9", 123.619, 58.000], ["M9", 123.619, 62.000], ["M9", 123.619, 66.000],
  ["M9", 123.619, 70.000], ["M9", 123.619, 74.000],
]
