# Bump feed points of the power grid

[power]
sources.VDD = [
  ["M9", 41.33, 8.245],
  ["M9", 41.33, 10.745],
  ["M9", 41.33, 13.245],
  ["M9", 41.33, 15.745],
  ["M9", 41.33, 18.245],
  ["M9", 41.33, 20.745],
  ["M9", 41.33, 23.245],
  ["M9", 47.33, 8.245],
  ["M9", 47.33, 10.745],
  ["M9", 47.33, 13.245],
  ["M9", 47.33, 15.745],
  ["M9", 47.33, 18.245],
  ["M9", 47.33, 20.745],
  ["M9", 47.33, 23.245],
  ["M9", 53.33, 8.245],
  ["M9", 53.33, 10.745],
  ["M9", 53.33, 13.245],
  ["M9", 53.33, 15.745],
  ["M9", 53.33, 18.245],
  ["M9", 53.33, 20.745],
  ["M9", 53.33, 23.245],
  ["M9", 41.33, 58.245],
  ["M9", 41.33, 60.745],
  ["M9", 41.33, 63.245],
  ["M9", 41.33, 65.745],
  ["M9", 41.33, 68.245],
  ["M9", 41.33, 70.745],
  ["M9", 41.33, 73.245],
  ["M9", 47.33, 58.245],
  ["M9", 47.33, 60.745],
  ["M9", 47.33, 63.245],
  ["M9", 47.33, 65.745],
  ["M9", 47.33, 68.245],
  ["M9", 47.33, 70.745],
  ["M9", 47.33, 73.245],
  ["M9", 53.33, 58.245],
  ["M9", 53.33, 60.745],
  ["M9", 53.33, 63.245],
  ["M9", 53.33, 65.745],
  ["M9", 53.33, 68.245],
  ["M9", 53.33, 70.745],
  ["M9", 53.33, 73.245],
  ["M9", 41.33, 108.245],
  ["M9", 41.33, 110.745],
  ["M9", 41.33, 113.245],
  ["M9", 41.33, 115.745],
  ["M9", 41.33, 118.245],
  ["M9", 41.33, 120.745],
  ["M9", 41.33, 123.245],
  ["M9", 47.33, 108.245],
  ["M9", 47.33, 110.745],
  ["M9", 47.33, 113.245],
  ["M9", 47.33, 115.745],
  ["M9", 47.33, 118.245],
  ["M9", 47.33, 120.745],
  ["M9", 47.33, 123.245],
  ["M9", 53.33, 108.245],
  ["M9", 53.33, 110.745],
  ["M9", 53.33, 113.245],
  ["M9", 53.33, 115.745],
  ["M9", 53.33, 118.245],
  ["M9", 53.33, 120.745],
  ["M9", 53.33, 123.245],
  ["M9", 95.33, 8.245],
  ["M9", 95.33, 10.745],
  ["M9", 95.33, 13.245],
  ["M9", 95.33, 15.745],
  ["M9", 95.33, 18.245],
  ["M9", 95.33, 20.745],
  ["M9", 95.33, 23.245],
  ["M9", 101.33, 8.245],
  ["M9", 101.33, 10.745],
  ["M9", 101.33, 13.245],
  ["M9", 101.33, 15.745],
  ["M9", 101.33, 18.245],
  ["M9", 101.33, 20.745],
  ["M9", 101.33, 23.245],
  ["M9", 95.33, 58.245],
  ["M9", 95.33, 60.745],
  ["M9", 95.33, 63.245],
  ["M9", 95.33, 65.745],
  ["M9", 95.33, 68.245],
  ["M9", 95.33, 70.745],
  ["M9", 95.33, 73.245],
  ["M9", 101.33, 58.245],
  ["M9", 101.33, 60.745],
  ["M9", 101.33, 63.245],
  ["M9", 101.33, 65.745],
  ["M9", 101.33, 68.245],
  ["M9", 101.33, 70.745],
  ["M9", 101.33, 73.245],
  ["M9", 95.33, 108.245],
  ["M9", 95.33, 110.745],
  ["M9", 95.33, 113.245],
  ["M9", 95.33, 115.745],
  ["M9", 95.33, 118.245],
  ["M9", 95.33, 120.745],
  ["M9", 95.33, 123.245],
  ["M9", 101.33, 108.245],
  ["M9", 101.33, 110.745],
  ["M9", 101.33, 113.245],
  ["M9", 101.33, 115.745],
  ["M9", 101.33, 118.245],
  ["M9", 101.33, 120.745],
  ["M9", 101.33, 123.245],
  ["M9", 143.33, 8.245],
  ["M9", 143.33, 10.745],
  ["M9", 143.33, 13.245],
  ["M9", 143.33, 15.745],
  ["M9", 143.33, 18.245],
  ["M9", 143.33, 20.745],
  ["M9", 143.33, 23.245],
  ["M9", 149.33, 8.245],
  ["M9", 149.33, 10.745],
  ["M9", 149.33, 13.245],
  ["M9", 149.33, 15.745],
  ["M9", 149.33, 18.245],
  ["M9", 149.33, 20.745],
  ["M9", 149.33, 23.245],
  ["M9", 155.33, 8.245],
  ["M9", 155.33, 10.745],
  ["M9", 155.33, 13.245],
  ["M9", 155.33, 15.745],
  ["M9", 155.33, 18.245],
  ["M9", 155.33, 20.745],
  ["M9", 155.33, 23.245],
  ["M9", 143.33, 58.245],
  ["M9", 143.33, 60.745],
  ["M9", 143.33, 63.245],
  ["M9", 143.33, 65.745],
  ["M9", 143.33, 68.245],
  ["M9", 143.33, 70.745],
  ["M9", 143.33, 73.245],
  ["M9", 149.33, 58.245],
  ["M9", 149.33, 60.745],
  ["M9", 149.33, 63.245],
  ["M9", 149.33, 65.745],
  ["M9", 149.33, 68.245],
  ["M9", 149.33, 70.745],
  ["M9", 149.33, 73.245],
  ["M9", 155.33, 58.245],
  ["M9", 155.33, 60.745],
  ["M9", 155.33, 63.245],
  ["M9", 155.33, 65.745],
  ["M9", 155.33, 68.245],
  ["M9", 155.33, 70.745],
  ["M9", 155.33, 73.245],
  ["M9", 143.33, 108.245],
  ["M9", 143.33, 110.745],
  ["M9", 143.33, 113.245],
  ["M9", 143.33, 115.745],
  ["M9", 143.33, 118.245],
  ["M9", 143.33, 120.745],
  ["M9", 143.33, 123.245],
  ["M9", 149.33, 108.245],
  ["M9", 149.33, 110.745],
  ["M9", 149.33, 113.245],
  ["M9", 149.33, 115.745],
  ["M9", 149.33, 118.245],
  ["M9", 149.33, 120.745],
  ["M9", 149.33, 123.245],
  ["M9", 155.33, 108.245],
  ["M9", 155.33, 110.745],
  ["M9", 155.33, 113.245],
  ["M9", 155.33, 115.745],
  ["M9", 155.33, 118.245],
  ["M9", 155.33, 120.745],
  ["M9", 155.33, 123.245],
]
sources.VSS = [
  ["M9", 20.33, 33.245],
  ["M9", 20.33, 35.745],
  ["M9", 20.33, 38.245],
  ["M9", 20.33, 40.745],
  ["M9", 20.33, 43.245],
  ["M9", 20.33, 45.745],
  ["M9", 20.33, 48.245],
  ["M9", 26.33, 33.245],
  ["M9", 26.33, 35.745],
  ["M9", 26.33, 38.245],
  ["M9", 26.33, 40.745],
  ["M9", 26.33, 43.245],
  ["M9", 26.33, 45.745],
  ["M9", 26.33, 48.245],
  ["M9", 20.33, 83.245],
  ["M9", 20.33, 85.745],
  ["M9", 20.33, 88.245],
  ["M9", 20.33, 90.745],
  ["M9", 20.33, 93.245],
  ["M9", 20.33, 95.745],
  ["M9", 20.33, 98.245],
  ["M9", 26.33, 83.245],
  ["M9", 26.33, 85.745],
  ["M9", 26.33, 88.245],
  ["M9", 26.33, 90.745],
  ["M9", 26.33, 93.245],
  ["M9", 26.33, 95.745],
  ["M9", 26.33, 98.245],
  ["M9", 68.33, 33.245],
  ["M9", 68.33, 35.745],
  ["M9", 68.33, 38.245],
  ["M9", 68.33, 40.745],
  ["M9", 68.33, 43.245],
  ["M9", 68.33, 45.745],
  ["M9", 68.33, 48.245],
  ["M9", 74.33, 33.245],
  ["M9", 74.33, 35.745],
  ["M9", 74.33, 38.245],
  ["M9", 74.33, 40.745],
  ["M9", 74.33, 43.245],
  ["M9", 74.33, 45.745],
  ["M9", 74.33, 48.245],
  ["M9", 80.33, 33.245],
  ["M9", 80.33, 35.745],
  ["M9", 80.33, 38.245],
  ["M9", 80.33, 40.745],
  ["M9", 80.33, 43.245],
  ["M9", 80.33, 45.745],
  ["M9", 80.33, 48.245],
  ["M9", 68.33, 83.245],
  ["M9", 68.33, 85.745],
  ["M9", 68.33, 88.245],
  ["M9", 68.33, 90.745],
  ["M9", 68.33, 93.245],
  ["M9", 68.33, 95.745],
  ["M9", 68.33, 98.245],
  ["M9", 74.33, 83.245],
  ["M9", 74.33, 85.745],
  ["M9", 74.33, 88.245],
  ["M9", 74.33, 90.745],
  ["M9", 74.33, 93.245],
  ["M9", 74.33, 95.745],
  ["M9", 74.33, 98.245],
  ["M9", 80.33, 83.245],
  ["M9", 80.33, 85.745],
  ["M9", 80.33, 88.245],
  ["M9", 80.33, 90.745],
  ["M9", 80.33, 93.245],
  ["M9", 80.33, 95.745],
  ["M9", 80.33, 98.245],
  ["M9", 116.33, 33.245],
  ["M9", 116.33, 35.745],
  ["M9", 116.33, 38.245],
  ["M9", 116.33, 40.745],
  ["M9", 116.33, 43.245],
  ["M9", 116.33, 45.745],
  ["M9", 116.33, 48.245],
  ["M9", 122.33, 33.245],
  ["M9", 122.33, 35.745],
  ["M9", 122.33, 38.245],
  ["M9", 122.33, 40.745],
  ["M9", 122.33, 43.245],
  ["M9", 122.33, 45.745],
  ["M9", 122.33, 48.245],
  ["M9", 128.33, 33.245],
  ["M9", 128.33, 35.745],
  ["M9", 128.33, 38.245],
  ["M9", 128.33, 40.745],
  ["M9", 128.33, 43.245],
  ["M9", 128.33, 45.745],
  ["M9", 128.33, 48.245],
  ["M9", 116.33, 83.245],
  ["M9", 116.33, 85.745],
  ["M9", 116.33, 88.245],
  ["M9", 116.33, 90.745],
  ["M9", 116.33, 93.245],
  ["M9", 116.33, 95.745],
  ["M9", 116.33, 98.245],
  ["M9", 122.33, 83.245],
  ["M9", 122.33, 85.745],
  ["M9", 122.33, 88.245],
  ["M9", 122.33, 90.745],
  ["M9", 122.33, 93.245],
  ["M9", 122.33, 95.745],
  ["M9", 122.33, 98.245],
  ["M9", 128.33, 83.245],
  ["M9", 128.33, 85.745],
  ["M9", 128.33, 88.245],
  ["M9", 128.33, 90.745],
  ["M9", 128.33, 93.245],
  ["M9", 128.33, 95.745],
  ["M9", 128.33, 98.245],
  ["M9", 170.33, 33.245],
  ["M9", 170.33, 35.745],
  ["M9", 170.33, 38.245],
  ["M9", 170.33, 40.745],
  ["M9", 170.33, 43.245],
  ["M9", 170.33, 45.745],
  ["M9", 170.33, 48.245],
  ["M9", 176.33, 33.245],
  ["M9", 176.33, 35.745],
  ["M9", 176.33, 38.245],
  ["M9", 176.33, 40.745],
  ["M9", 176.33, 43.245],
  ["M9", 176.33, 45.745],
  ["M9", 176.33, 48.245],
  ["M9", 170.33, 83.245],
  ["M9", 170.33, 85.745],
  ["M9", 170.33, 88.245],
  ["M9", 170.33, 90.745],
  ["M9", 170.33, 93.245],
  ["M9", 170.33, 95.745],
  ["M9", 170.33, 98.245],
  ["M9", 176.33, 83.245],
  ["M9", 176.33, 85.745],
  ["M9", 176.33, 88.245],
  ["M9", 176.33, 90.745],
  ["M9", 176.33, 93.245],
  ["M9", 176.33, 95.745],
  ["M9", 176.33, 98.245],
]
