# The chip's bump map at the released outline: the first bump 25 um in from the lower left corner
# (integration notes, section Power and bump map). Only the released levels take it.
# Written by scripts/bump_sources.py from the placed DEF.
# Bumps: VDD (25.0, 25.0), VSS (25.0, 75.0), VDD (25.0, 125.0), VSS (75.0, 25.0), VDD (75.0, 75.0), VSS (75.0, 125.0), VDD (125.0, 25.0), VSS (125.0, 75.0), VDD (125.0, 125.0), VSS (175.0, 25.0), VDD (175.0, 75.0), VSS (175.0, 125.0)
[power]
sources.VDD = [
  ["M9", 31.945, 17.000], ["M9", 31.945, 21.000], ["M9", 31.945, 25.000], ["M9", 31.945, 29.000],
  ["M9", 31.945, 33.000], ["M9", 26.389, 17.000], ["M9", 26.389, 21.000], ["M9", 26.389, 25.000],
  ["M9", 26.389, 29.000], ["M9", 26.389, 33.000], ["M9", 20.833, 17.000], ["M9", 20.833, 21.000],
  ["M9", 20.833, 25.000], ["M9", 20.833, 29.000], ["M9", 20.833, 33.000], ["M9", 31.945, 117.000],
  ["M9", 31.945, 121.000], ["M9", 31.945, 125.000], ["M9", 31.945, 129.000], ["M9", 26.389, 117.000],
  ["M9", 26.389, 121.000], ["M9", 26.389, 125.000], ["M9", 26.389, 129.000], ["M9", 20.833, 117.000],
  ["M9", 20.833, 121.000], ["M9", 20.833, 125.000], ["M9", 20.833, 129.000], ["M9", 81.949, 67.000],
  ["M9", 81.949, 71.000], ["M9", 81.949, 75.000], ["M9", 81.949, 79.000], ["M9", 81.949, 83.000],
  ["M9", 76.393, 67.000], ["M9", 76.393, 71.000], ["M9", 76.393, 75.000], ["M9", 76.393, 79.000],
  ["M9", 76.393, 83.000], ["M9", 70.837, 67.000], ["M9", 70.837, 71.000], ["M9", 70.837, 75.000],
  ["M9", 70.837, 79.000], ["M9", 70.837, 83.000], ["M9", 131.953, 17.000], ["M9", 131.953, 21.000],
  ["M9", 131.953, 25.000], ["M9", 131.953, 29.000], ["M9", 131.953, 33.000], ["M9", 126.397, 17.000],
  ["M9", 126.397, 21.000], ["M9", 126.397, 25.000], ["M9", 126.397, 29.000], ["M9", 126.397, 33.000],
  ["M9", 120.841, 17.000], ["M9", 120.841, 21.000], ["M9", 120.841, 25.000], ["M9", 120.841, 29.000],
  ["M9", 120.841, 33.000], ["M9", 131.953, 117.000], ["M9", 131.953, 121.000], ["M9", 131.953, 125.000],
  ["M9", 131.953, 129.000], ["M9", 126.397, 117.000], ["M9", 126.397, 121.000], ["M9", 126.397, 125.000],
  ["M9", 126.397, 129.000], ["M9", 120.841, 117.000], ["M9", 120.841, 121.000], ["M9", 120.841, 125.000],
  ["M9", 120.841, 129.000], ["M9", 181.957, 67.000], ["M9", 181.957, 71.000], ["M9", 181.957, 75.000],
  ["M9", 181.957, 79.000], ["M9", 181.957, 83.000], ["M9", 176.401, 67.000], ["M9", 176.401, 71.000],
  ["M9", 176.401, 75.000], ["M9", 176.401, 79.000], ["M9", 176.401, 83.000], ["M9", 170.845, 67.000],
  ["M9", 170.845, 71.000], ["M9", 170.845, 75.000], ["M9", 170.845, 79.000], ["M9", 170.845, 83.000],
]
sources.VSS = [
  ["M9", 29.167, 67.000], ["M9", 29.167, 71.000], ["M9", 29.167, 75.000], ["M9", 29.167, 79.000],
  ["M9", 29.167, 83.000], ["M9", 23.611, 67.000], ["M9", 23.611, 71.000], ["M9", 23.611, 75.000],
  ["M9", 23.611, 79.000], ["M9", 23.611, 83.000], ["M9", 18.055, 67.000], ["M9", 18.055, 71.000],
  ["M9", 18.055, 75.000], ["M9", 18.055, 79.000], ["M9", 18.055, 83.000], ["M9", 79.171, 17.000],
  ["M9", 79.171, 21.000], ["M9", 79.171, 25.000], ["M9", 79.171, 29.000], ["M9", 79.171, 33.000],
  ["M9", 73.615, 17.000], ["M9", 73.615, 21.000], ["M9", 73.615, 25.000], ["M9", 73.615, 29.000],
  ["M9", 73.615, 33.000], ["M9", 68.059, 17.000], ["M9", 68.059, 21.000], ["M9", 68.059, 25.000],
  ["M9", 68.059, 29.000], ["M9", 68.059, 33.000], ["M9", 79.171, 117.000], ["M9", 79.171, 121.000],
  ["M9", 79.171, 125.000], ["M9", 79.171, 129.000], ["M9", 73.615, 117.000], ["M9", 73.615, 121.000],
  ["M9", 73.615, 125.000], ["M9", 73.615, 129.000], ["M9", 68.059, 117.000], ["M9", 68.059, 121.000],
  ["M9", 68.059, 125.000], ["M9", 68.059, 129.000], ["M9", 129.175, 67.000], ["M9", 129.175, 71.000],
  ["M9", 129.175, 75.000], ["M9", 129.175, 79.000], ["M9", 129.175, 83.000], ["M9", 123.619, 67.000],
  ["M9", 123.619, 71.000], ["M9", 123.619, 75.000], ["M9", 123.619, 79.000], ["M9", 123.619, 83.000],
  ["M9", 118.063, 67.000], ["M9", 118.063, 71.000], ["M9", 118.063, 75.000], ["M9", 118.063, 79.000],
  ["M9", 118.063, 83.000], ["M9", 179.179, 17.000], ["M9", 179.179, 21.000], ["M9", 179.179, 25.000],
  ["M9", 179.179, 29.000], ["M9", 179.179, 33.000], ["M9", 173.623, 17.000], ["M9", 173.623, 21.000],
  ["M9", 173.623, 25.000], ["M9", 173.623, 29.000], ["M9", 173.623, 33.000], ["M9", 168.067, 17.000],
  ["M9", 168.067, 21.000], ["M9", 168.067, 25.000], ["M9", 168.067, 29.000], ["M9", 168.067, 33.000],
  ["M9", 179.179, 117.000], ["M9", 179.179, 121.000], ["M9", 179.179, 125.000], ["M9", 179.179, 129.000],
  ["M9", 173.623, 117.000], ["M9", 173.623, 121.000], ["M9", 173.623, 125.000], ["M9", 173.623, 129.000],
  ["M9", 168.067, 117.000], ["M9", 168.067, 121.000], ["M9", 168.067, 125.000], ["M9", 168.067, 129.000],
]
