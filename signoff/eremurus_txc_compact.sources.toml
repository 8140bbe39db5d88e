# Bump feed points of the power grid

[power]
sources.VDD = [
  ["M9", 5.33, 1.5],
  ["M9", 5.33, 4],
  ["M9", 5.33, 6.5],
  ["M9", 5.33, 9],
  ["M9", 5.33, 11.5],
  ["M9", 11.33, 1.5],
  ["M9", 11.33, 4],
  ["M9", 11.33, 6.5],
  ["M9", 11.33, 9],
  ["M9", 11.33, 11.5],
  ["M9", 5.33, 46.5],
  ["M9", 5.33, 49],
  ["M9", 5.33, 51.5],
  ["M9", 5.33, 54],
  ["M9", 5.33, 56.5],
  ["M9", 5.33, 59],
  ["M9", 5.33, 61.5],
  ["M9", 11.33, 46.5],
  ["M9", 11.33, 49],
  ["M9", 11.33, 51.5],
  ["M9", 11.33, 54],
  ["M9", 11.33, 56.5],
  ["M9", 11.33, 59],
  ["M9", 11.33, 61.5],
  ["M9", 5.33, 96.5],
  ["M9", 5.33, 99],
  ["M9", 5.33, 101.5],
  ["M9", 5.33, 104],
  ["M9", 5.33, 106.5],
  ["M9", 11.33, 96.5],
  ["M9", 11.33, 99],
  ["M9", 11.33, 101.5],
  ["M9", 11.33, 104],
  ["M9", 11.33, 106.5],
  ["M9", 53.33, 1.5],
  ["M9", 53.33, 4],
  ["M9", 53.33, 6.5],
  ["M9", 53.33, 9],
  ["M9", 53.33, 11.5],
  ["M9", 59.33, 1.5],
  ["M9", 59.33, 4],
  ["M9", 59.33, 6.5],
  ["M9", 59.33, 9],
  ["M9", 59.33, 11.5],
  ["M9", 65.33, 1.5],
  ["M9", 65.33, 4],
  ["M9", 65.33, 6.5],
  ["M9", 65.33, 9],
  ["M9", 65.33, 11.5],
  ["M9", 53.33, 46.5],
  ["M9", 53.33, 49],
  ["M9", 53.33, 51.5],
  ["M9", 53.33, 54],
  ["M9", 53.33, 56.5],
  ["M9", 53.33, 59],
  ["M9", 53.33, 61.5],
  ["M9", 59.33, 46.5],
  ["M9", 59.33, 49],
  ["M9", 59.33, 51.5],
  ["M9", 59.33, 54],
  ["M9", 59.33, 56.5],
  ["M9", 59.33, 59],
  ["M9", 59.33, 61.5],
  ["M9", 65.33, 46.5],
  ["M9", 65.33, 49],
  ["M9", 65.33, 51.5],
  ["M9", 65.33, 54],
  ["M9", 65.33, 56.5],
  ["M9", 65.33, 59],
  ["M9", 65.33, 61.5],
  ["M9", 53.33, 96.5],
  ["M9", 53.33, 99],
  ["M9", 53.33, 101.5],
  ["M9", 53.33, 104],
  ["M9", 53.33, 106.5],
  ["M9", 59.33, 96.5],
  ["M9", 59.33, 99],
  ["M9", 59.33, 101.5],
  ["M9", 59.33, 104],
  ["M9", 59.33, 106.5],
  ["M9", 65.33, 96.5],
  ["M9", 65.33, 99],
  ["M9", 65.33, 101.5],
  ["M9", 65.33, 104],
  ["M9", 65.33, 106.5],
  ["M9", 101.33, 1.5],
  ["M9", 101.33, 4],
  ["M9", 101.33, 6.5],
  ["M9", 101.33, 9],
  ["M9", 101.33, 11.5],
  ["M9", 107.33, 1.5],
  ["M9", 107.33, 4],
  ["M9", 107.33, 6.5],
  ["M9", 107.33, 9],
  ["M9", 107.33, 11.5],
  ["M9", 113.33, 1.5],
  ["M9", 113.33, 4],
  ["M9", 113.33, 6.5],
  ["M9", 113.33, 9],
  ["M9", 113.33, 11.5],
  ["M9", 101.33, 46.5],
  ["M9", 101.33, 49],
  ["M9", 101.33, 51.5],
  ["M9", 101.33, 54],
  ["M9", 101.33, 56.5],
  ["M9", 101.33, 59],
  ["M9", 101.33, 61.5],
  ["M9", 107.33, 46.5],
  ["M9", 107.33, 49],
  ["M9", 107.33, 51.5],
  ["M9", 107.33, 54],
  ["M9", 107.33, 56.5],
  ["M9", 107.33, 59],
  ["M9", 107.33, 61.5],
  ["M9", 113.33, 46.5],
  ["M9", 113.33, 49],
  ["M9", 113.33, 51.5],
  ["M9", 113.33, 54],
  ["M9", 113.33, 56.5],
  ["M9", 113.33, 59],
  ["M9", 113.33, 61.5],
  ["M9", 101.33, 96.5],
  ["M9", 101.33, 99],
  ["M9", 101.33, 101.5],
  ["M9", 101.33, 104],
  ["M9", 101.33, 106.5],
  ["M9", 107.33, 96.5],
  ["M9", 107.33, 99],
  ["M9", 107.33, 101.5],
  ["M9", 107.33, 104],
  ["M9", 107.33, 106.5],
  ["M9", 113.33, 96.5],
  ["M9", 113.33, 99],
  ["M9", 113.33, 101.5],
  ["M9", 113.33, 104],
  ["M9", 113.33, 106.5],
  ["M9", 155.33, 1.5],
  ["M9", 155.33, 4],
  ["M9", 155.33, 6.5],
  ["M9", 155.33, 9],
  ["M9", 155.33, 11.5],
  ["M9", 161.33, 1.5],
  ["M9", 161.33, 4],
  ["M9", 161.33, 6.5],
  ["M9", 161.33, 9],
  ["M9", 161.33, 11.5],
  ["M9", 155.33, 46.5],
  ["M9", 155.33, 49],
  ["M9", 155.33, 51.5],
  ["M9", 155.33, 54],
  ["M9", 155.33, 56.5],
  ["M9", 155.33, 59],
  ["M9", 155.33, 61.5],
  ["M9", 161.33, 46.5],
  ["M9", 161.33, 49],
  ["M9", 161.33, 51.5],
  ["M9", 161.33, 54],
  ["M9", 161.33, 56.5],
  ["M9", 161.33, 59],
  ["M9", 161.33, 61.5],
  ["M9", 155.33, 96.5],
  ["M9", 155.33, 99],
  ["M9", 155.33, 101.5],
  ["M9", 155.33, 104],
  ["M9", 155.33, 106.5],
  ["M9", 161.33, 96.5],
  ["M9", 161.33, 99],
  ["M9", 161.33, 101.5],
  ["M9", 161.33, 104],
  ["M9", 161.33, 106.5],
  ["M9", 203.33, 1.5],
  ["M9", 203.33, 4],
  ["M9", 203.33, 6.5],
  ["M9", 203.33, 9],
  ["M9", 203.33, 11.5],
  ["M9", 209.33, 1.5],
  ["M9", 209.33, 4],
  ["M9", 209.33, 6.5],
  ["M9", 209.33, 9],
  ["M9", 209.33, 11.5],
  ["M9", 203.33, 46.5],
  ["M9", 203.33, 49],
  ["M9", 203.33, 51.5],
  ["M9", 203.33, 54],
  ["M9", 203.33, 56.5],
  ["M9", 203.33, 59],
  ["M9", 203.33, 61.5],
  ["M9", 209.33, 46.5],
  ["M9", 209.33, 49],
  ["M9", 209.33, 51.5],
  ["M9", 209.33, 54],
  ["M9", 209.33, 56.5],
  ["M9", 209.33, 59],
  ["M9", 209.33, 61.5],
  ["M9", 203.33, 96.5],
  ["M9", 203.33, 99],
  ["M9", 203.33, 101.5],
  ["M9", 203.33, 104],
  ["M9", 203.33, 106.5],
  ["M9", 209.33, 96.5],
  ["M9", 209.33, 99],
  ["M9", 209.33, 101.5],
  ["M9", 209.33, 104],
  ["M9", 209.33, 106.5],
]
sources.VSS = [
  ["M9", 26.33, 21.5],
  ["M9", 26.33, 24],
  ["M9", 26.33, 26.5],
  ["M9", 26.33, 29],
  ["M9", 26.33, 31.5],
  ["M9", 26.33, 34],
  ["M9", 26.33, 36.5],
  ["M9", 32.33, 21.5],
  ["M9", 32.33, 24],
  ["M9", 32.33, 26.5],
  ["M9", 32.33, 29],
  ["M9", 32.33, 31.5],
  ["M9", 32.33, 34],
  ["M9", 32.33, 36.5],
  ["M9", 38.33, 21.5],
  ["M9", 38.33, 24],
  ["M9", 38.33, 26.5],
  ["M9", 38.33, 29],
  ["M9", 38.33, 31.5],
  ["M9", 38.33, 34],
  ["M9", 38.33, 36.5],
  ["M9", 26.33, 71.5],
  ["M9", 26.33, 74],
  ["M9", 26.33, 76.5],
  ["M9", 26.33, 79],
  ["M9", 26.33, 81.5],
  ["M9", 26.33, 84],
  ["M9", 26.33, 86.5],
  ["M9", 32.33, 71.5],
  ["M9", 32.33, 74],
  ["M9", 32.33, 76.5],
  ["M9", 32.33, 79],
  ["M9", 32.33, 81.5],
  ["M9", 32.33, 84],
  ["M9", 32.33, 86.5],
  ["M9", 38.33, 71.5],
  ["M9", 38.33, 74],
  ["M9", 38.33, 76.5],
  ["M9", 38.33, 79],
  ["M9", 38.33, 81.5],
  ["M9", 38.33, 84],
  ["M9", 38.33, 86.5],
  ["M9", 80.33, 21.5],
  ["M9", 80.33, 24],
  ["M9", 80.33, 26.5],
  ["M9", 80.33, 29],
  ["M9", 80.33, 31.5],
  ["M9", 80.33, 34],
  ["M9", 80.33, 36.5],
  ["M9", 86.33, 21.5],
  ["M9", 86.33, 24],
  ["M9", 86.33, 26.5],
  ["M9", 86.33, 29],
  ["M9", 86.33, 31.5],
  ["M9", 86.33, 34],
  ["M9", 86.33, 36.5],
  ["M9", 80.33, 71.5],
  ["M9", 80.33, 74],
  ["M9", 80.33, 76.5],
  ["M9", 80.33, 79],
  ["M9", 80.33, 81.5],
  ["M9", 80.33, 84],
  ["M9", 80.33, 86.5],
  ["M9", 86.33, 71.5],
  ["M9", 86.33, 74],
  ["M9", 86.33, 76.5],
  ["M9", 86.33, 79],
  ["M9", 86.33, 81.5],
  ["M9", 86.33, 84],
  ["M9", 86.33, 86.5],
  ["M9", 128.33, 21.5],
  ["M9", 128.33, 24],
  ["M9", 128.33, 26.5],
  ["M9", 128.33, 29],
  ["M9", 128.33, 31.5],
  ["M9", 128.33, 34],
  ["M9", 128.33, 36.5],
  ["M9", 134.33, 21.5],
  ["M9", 134.33, 24],
  ["M9", 134.33, 26.5],
  ["M9", 134.33, 29],
  ["M9", 134.33, 31.5],
  ["M9", 134.33, 34],
  ["M9", 134.33, 36.5],
  ["M9", 140.33, 21.5],
  ["M9", 140.33, 24],
  ["M9", 140.33, 26.5],
  ["M9", 140.33, 29],
  ["M9", 140.33, 31.5],
  ["M9", 140.33, 34],
  ["M9", 140.33, 36.5],
  ["M9", 128.33, 71.5],
  ["M9", 128.33, 74],
  ["M9", 128.33, 76.5],
  ["M9", 128.33, 79],
  ["M9", 128.33, 81.5],
  ["M9", 128.33, 84],
  ["M9", 128.33, 86.5],
  ["M9", 134.33, 71.5],
  ["M9", 134.33, 74],
  ["M9", 134.33, 76.5],
  ["M9", 134.33, 79],
  ["M9", 134.33, 81.5],
  ["M9", 134.33, 84],
  ["M9", 134.33, 86.5],
  ["M9", 140.33, 71.5],
  ["M9", 140.33, 74],
  ["M9", 140.33, 76.5],
  ["M9", 140.33, 79],
  ["M9", 140.33, 81.5],
  ["M9", 140.33, 84],
  ["M9", 140.33, 86.5],
  ["M9", 176.33, 21.5],
  ["M9", 176.33, 24],
  ["M9", 176.33, 26.5],
  ["M9", 176.33, 29],
  ["M9", 176.33, 31.5],
  ["M9", 176.33, 34],
  ["M9", 176.33, 36.5],
  ["M9", 182.33, 21.5],
  ["M9", 182.33, 24],
  ["M9", 182.33, 26.5],
  ["M9", 182.33, 29],
  ["M9", 182.33, 31.5],
  ["M9", 182.33, 34],
  ["M9", 182.33, 36.5],
  ["M9", 188.33, 21.5],
  ["M9", 188.33, 24],
  ["M9", 188.33, 26.5],
  ["M9", 188.33, 29],
  ["M9", 188.33, 31.5],
  ["M9", 188.33, 34],
  ["M9", 188.33, 36.5],
  ["M9", 176.33, 71.5],
  ["M9", 176.33, 74],
  ["M9", 176.33, 76.5],
  ["M9", 176.33, 79],
  ["M9", 176.33, 81.5],
  ["M9", 176.33, 84],
  ["M9", 176.33, 86.5],
  ["M9", 182.33, 71.5],
  ["M9", 182.33, 74],
  ["M9", 182.33, 76.5],
  ["M9", 182.33, 79],
  ["M9", 182.33, 81.5],
  ["M9", 182.33, 84],
  ["M9", 182.33, 86.5],
  ["M9", 188.33, 71.5],
  ["M9", 188.33, 74],
  ["M9", 188.33, 76.5],
  ["M9", 188.33, 79],
  ["M9", 188.33, 81.5],
  ["M9", 188.33, 84],
  ["M9", 188.33, 86.5],
]
