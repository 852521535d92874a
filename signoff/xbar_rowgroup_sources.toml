# Written by flow/power/bump_map.py from the bump map and the partition grid; run it again after a change to either.
# Both rails under every pad over the partition, the points that all four bands share
[power.sources]
VDD = [
  ["M8", 2.368, 29.17],
  ["M8", 4.368, 29.17],
  ["M8", 6.368, 29.17],
  ["M8", 2.368, 28.13],
  ["M8", 4.368, 28.13],
  ["M8", 6.368, 28.13],
  ["M8", 2.368, 27.09],
  ["M8", 4.368, 27.09],
  ["M8", 6.368, 27.09],
  ["M8", 2.368, 26.05],
  ["M8", 4.368, 26.05],
  ["M8", 6.368, 26.05],
  ["M8", 2.368, 25.01],
  ["M8", 4.368, 25.01],
  ["M8", 6.368, 25.01],
  ["M8", 2.368, 23.97],
  ["M8", 4.368, 23.97],
  ["M8", 6.368, 23.97],
  ["M8", 2.368, 22.93],
  ["M8", 4.368, 22.93],
  ["M8", 6.368, 22.93],
  ["M8", 2.368, 21.89],
  ["M8", 4.368, 21.89],
  ["M8", 6.368, 21.89],
  ["M8", 2.368, 20.85],
  ["M8", 4.368, 20.85],
  ["M8", 6.368, 20.85],
  ["M8", 2.368, 19.81],
  ["M8", 4.368, 19.81],
  ["M8", 6.368, 19.81],
  ["M8", 2.368, 18.77],
  ["M8", 4.368, 18.77],
  ["M8", 6.368, 18.77],
  ["M8", 2.368, 17.73],
  ["M8", 4.368, 17.73],
  ["M8", 6.368, 17.73],
  ["M8", 2.368, 16.69],
  ["M8", 4.368, 16.69],
  ["M8", 6.368, 16.69],
  ["M8", 2.368, 15.65],
  ["M8", 4.368, 15.65],
  ["M8", 6.368, 15.65],
  ["M8", 2.368, 14.61],
  ["M8", 4.368, 14.61],
  ["M8", 6.368, 14.61],
  ["M8", 42.368, 29.17],
  ["M8", 44.368, 29.17],
  ["M8", 46.368, 29.17],
  ["M8", 48.368, 29.17],
  ["M8", 50.368, 29.17],
  ["M8", 52.368, 29.17],
  ["M8", 54.368, 29.17],
  ["M8", 56.368, 29.17],
  ["M8", 42.368, 28.13],
  ["M8", 44.368, 28.13],
  ["M8", 46.368, 28.13],
  ["M8", 48.368, 28.13],
  ["M8", 50.368, 28.13],
  ["M8", 52.368, 28.13],
  ["M8", 54.368, 28.13],
  ["M8", 56.368, 28.13],
  ["M8", 42.368, 27.09],
  ["M8", 44.368, 27.09],
  ["M8", 46.368, 27.09],
  ["M8", 48.368, 27.09],
  ["M8", 50.368, 27.09],
  ["M8", 52.368, 27.09],
  ["M8", 54.368, 27.09],
  ["M8", 56.368, 27.09],
  ["M8", 42.368, 26.05],
  ["M8", 44.368, 26.05],
  ["M8", 46.368, 26.05],
  ["M8", 48.368, 26.05],
  ["M8", 50.368, 26.05],
  ["M8", 52.368, 26.05],
  ["M8", 54.368, 26.05],
  ["M8", 56.368, 26.05],
  ["M8", 42.368, 25.01],
  ["M8", 44.368, 25.01],
  ["M8", 46.368, 25.01],
  ["M8", 48.368, 25.01],
  ["M8", 50.368, 25.01],
  ["M8", 52.368, 25.01],
  ["M8", 54.368, 25.01],
  ["M8", 56.368, 25.01],
  ["M8", 42.368, 23.97],
  ["M8", 44.368, 23.97],
  ["M8", 46.368, 23.97],
  ["M8", 48.368, 23.97],
  ["M8", 50.368, 23.97],
  ["M8", 52.368, 23.97],
  ["M8", 54.368, 23.97],
  ["M8", 56.368, 23.97],
  ["M8", 42.368, 22.93],
  ["M8", 44.368, 22.93],
  ["M8", 46.368, 22.93],
  ["M8", 48.368, 22.93],
  ["M8", 50.368, 22.93],
  ["M8", 52.368, 22.93],
  ["M8", 54.368, 22.93],
  ["M8", 56.368, 22.93],
  ["M8", 42.368, 21.89],
  ["M8", 44.368, 21.89],
  ["M8", 46.368, 21.89],
  ["M8", 48.368, 21.89],
  ["M8", 50.368, 21.89],
  ["M8", 52.368, 21.89],
  ["M8", 54.368, 21.89],
  ["M8", 56.368, 21.89],
  ["M8", 42.368, 20.85],
  ["M8", 44.368, 20.85],
  ["M8", 46.368, 20.85],
  ["M8", 48.368, 20.85],
  ["M8", 50.368, 20.85],
  ["M8", 52.368, 20.85],
  ["M8", 54.368, 20.85],
  ["M8", 56.368, 20.85],
  ["M8", 42.368, 19.81],
  ["M8", 44.368, 19.81],
  ["M8", 46.368, 19.81],
  ["M8", 48.368, 19.81],
  ["M8", 50.368, 19.81],
  ["M8", 52.368, 19.81],
  ["M8", 54.368, 19.81],
  ["M8", 56.368, 19.81],
  ["M8", 42.368, 18.77],
  ["M8", 44.368, 18.77],
  ["M8", 46.368, 18.77],
  ["M8", 48.368, 18.77],
  ["M8", 50.368, 18.77],
  ["M8", 52.368, 18.77],
  ["M8", 54.368, 18.77],
  ["M8", 56.368, 18.77],
  ["M8", 42.368, 17.73],
  ["M8", 44.368, 17.73],
  ["M8", 46.368, 17.73],
  ["M8", 48.368, 17.73],
  ["M8", 50.368, 17.73],
  ["M8", 52.368, 17.73],
  ["M8", 54.368, 17.73],
  ["M8", 56.368, 17.73],
  ["M8", 42.368, 16.69],
  ["M8", 44.368, 16.69],
  ["M8", 46.368, 16.69],
  ["M8", 48.368, 16.69],
  ["M8", 50.368, 16.69],
  ["M8", 52.368, 16.69],
  ["M8", 54.368, 16.69],
  ["M8", 56.368, 16.69],
  ["M8", 42.368, 15.65],
  ["M8", 44.368, 15.65],
  ["M8", 46.368, 15.65],
  ["M8", 48.368, 15.65],
  ["M8", 50.368, 15.65],
  ["M8", 52.368, 15.65],
  ["M8", 54.368, 15.65],
  ["M8", 56.368, 15.65],
  ["M8", 42.368, 14.61],
  ["M8", 44.368, 14.61],
  ["M8", 46.368, 14.61],
  ["M8", 48.368, 14.61],
  ["M8", 50.368, 14.61],
  ["M8", 52.368, 14.61],
  ["M8", 54.368, 14.61],
  ["M8", 56.368, 14.61],
  ["M8", 92.368, 29.17],
  ["M8", 94.368, 29.17],
  ["M8", 96.368, 29.17],
  ["M8", 98.368, 29.17],
  ["M8", 100.368, 29.17],
  ["M8", 102.368, 29.17],
  ["M8", 104.368, 29.17],
  ["M8", 106.368, 29.17],
  ["M8", 92.368, 28.13],
  ["M8", 94.368, 28.13],
  ["M8", 96.368, 28.13],
  ["M8", 98.368, 28.13],
  ["M8", 100.368, 28.13],
  ["M8", 102.368, 28.13],
  ["M8", 104.368, 28.13],
  ["M8", 106.368, 28.13],
  ["M8", 92.368, 27.09],
  ["M8", 94.368, 27.09],
  ["M8", 96.368, 27.09],
  ["M8", 98.368, 27.09],
  ["M8", 100.368, 27.09],
  ["M8", 102.368, 27.09],
  ["M8", 104.368, 27.09],
  ["M8", 106.368, 27.09],
  ["M8", 92.368, 26.05],
  ["M8", 94.368, 26.05],
  ["M8", 96.368, 26.05],
  ["M8", 98.368, 26.05],
  ["M8", 100.368, 26.05],
  ["M8", 102.368, 26.05],
  ["M8", 104.368, 26.05],
  ["M8", 106.368, 26.05],
  ["M8", 92.368, 25.01],
  ["M8", 94.368, 25.01],
  ["M8", 96.368, 25.01],
  ["M8", 98.368, 25.01],
  ["M8", 100.368, 25.01],
  ["M8", 102.368, 25.01],
  ["M8", 104.368, 25.01],
  ["M8", 106.368, 25.01],
  ["M8", 92.368, 23.97],
  ["M8", 94.368, 23.97],
  ["M8", 96.368, 23.97],
  ["M8", 98.368, 23.97],
  ["M8", 100.368, 23.97],
  ["M8", 102.368, 23.97],
  ["M8", 104.368, 23.97],
  ["M8", 106.368, 23.97],
  ["M8", 92.368, 22.93],
  ["M8", 94.368, 22.93],
  ["M8", 96.368, 22.93],
  ["M8", 98.368, 22.93],
  ["M8", 100.368, 22.93],
  ["M8", 102.368, 22.93],
  ["M8", 104.368, 22.93],
  ["M8", 106.368, 22.93],
  ["M8", 92.368, 21.89],
  ["M8", 94.368, 21.89],
  ["M8", 96.368, 21.89],
  ["M8", 98.368, 21.89],
  ["M8", 100.368, 21.89],
  ["M8", 102.368, 21.89],
  ["M8", 104.368, 21.89],
  ["M8", 106.368, 21.89],
  ["M8", 92.368, 20.85],
  ["M8", 94.368, 20.85],
  ["M8", 96.368, 20.85],
  ["M8", 98.368, 20.85],
  ["M8", 100.368, 20.85],
  ["M8", 102.368, 20.85],
  ["M8", 104.368, 20.85],
  ["M8", 106.368, 20.85],
  ["M8", 92.368, 19.81],
  ["M8", 94.368, 19.81],
  ["M8", 96.368, 19.81],
  ["M8", 98.368, 19.81],
  ["M8", 100.368, 19.81],
  ["M8", 102.368, 19.81],
  ["M8", 104.368, 19.81],
  ["M8", 106.368, 19.81],
  ["M8", 92.368, 18.77],
  ["M8", 94.368, 18.77],
  ["M8", 96.368, 18.77],
  ["M8", 98.368, 18.77],
  ["M8", 100.368, 18.77],
  ["M8", 102.368, 18.77],
  ["M8", 104.368, 18.77],
  ["M8", 106.368, 18.77],
  ["M8", 92.368, 17.73],
  ["M8", 94.368, 17.73],
  ["M8", 96.368, 17.73],
  ["M8", 98.368, 17.73],
  ["M8", 100.368, 17.73],
  ["M8", 102.368, 17.73],
  ["M8", 104.368, 17.73],
  ["M8", 106.368, 17.73],
  ["M8", 92.368, 16.69],
  ["M8", 94.368, 16.69],
  ["M8", 96.368, 16.69],
  ["M8", 98.368, 16.69],
  ["M8", 100.368, 16.69],
  ["M8", 102.368, 16.69],
  ["M8", 104.368, 16.69],
  ["M8", 106.368, 16.69],
  ["M8", 92.368, 15.65],
  ["M8", 94.368, 15.65],
  ["M8", 96.368, 15.65],
  ["M8", 98.368, 15.65],
  ["M8", 100.368, 15.65],
  ["M8", 102.368, 15.65],
  ["M8", 104.368, 15.65],
  ["M8", 106.368, 15.65],
  ["M8", 92.368, 14.61],
  ["M8", 94.368, 14.61],
  ["M8", 96.368, 14.61],
  ["M8", 98.368, 14.61],
  ["M8", 100.368, 14.61],
  ["M8", 102.368, 14.61],
  ["M8", 104.368, 14.61],
  ["M8", 106.368, 14.61],
  ["M8", 142.368, 29.17],
  ["M8", 144.368, 29.17],
  ["M8", 146.368, 29.17],
  ["M8", 148.368, 29.17],
  ["M8", 150.368, 29.17],
  ["M8", 152.368, 29.17],
  ["M8", 154.368, 29.17],
  ["M8", 156.368, 29.17],
  ["M8", 142.368, 28.13],
  ["M8", 144.368, 28.13],
  ["M8", 146.368, 28.13],
  ["M8", 148.368, 28.13],
  ["M8", 150.368, 28.13],
  ["M8", 152.368, 28.13],
  ["M8", 154.368, 28.13],
  ["M8", 156.368, 28.13],
  ["M8", 142.368, 27.09],
  ["M8", 144.368, 27.09],
  ["M8", 146.368, 27.09],
  ["M8", 148.368, 27.09],
  ["M8", 150.368, 27.09],
  ["M8", 152.368, 27.09],
  ["M8", 154.368, 27.09],
  ["M8", 156.368, 27.09],
  ["M8", 142.368, 26.05],
  ["M8", 144.368, 26.05],
  ["M8", 146.368, 26.05],
  ["M8", 148.368, 26.05],
  ["M8", 150.368, 26.05],
  ["M8", 152.368, 26.05],
  ["M8", 154.368, 26.05],
  ["M8", 156.368, 26.05],
  ["M8", 142.368, 25.01],
  ["M8", 144.368, 25.01],
  ["M8", 146.368, 25.01],
  ["M8", 148.368, 25.01],
  ["M8", 150.368, 25.01],
  ["M8", 152.368, 25.01],
  ["M8", 154.368, 25.01],
  ["M8", 156.368, 25.01],
  ["M8", 142.368, 23.97],
  ["M8", 144.368, 23.97],
  ["M8", 146.368, 23.97],
  ["M8", 148.368, 23.97],
  ["M8", 150.368, 23.97],
  ["M8", 152.368, 23.97],
  ["M8", 154.368, 23.97],
  ["M8", 156.368, 23.97],
  ["M8", 142.368, 22.93],
  ["M8", 144.368, 22.93],
  ["M8", 146.368, 22.93],
  ["M8", 148.368, 22.93],
  ["M8", 150.368, 22.93],
  ["M8", 152.368, 22.93],
  ["M8", 154.368, 22.93],
  ["M8", 156.368, 22.93],
  ["M8", 142.368, 21.89],
  ["M8", 144.368, 21.89],
  ["M8", 146.368, 21.89],
  ["M8", 148.368, 21.89],
  ["M8", 150.368, 21.89],
  ["M8", 152.368, 21.89],
  ["M8", 154.368, 21.89],
  ["M8", 156.368, 21.89],
  ["M8", 142.368, 20.85],
  ["M8", 144.368, 20.85],
  ["M8", 146.368, 20.85],
  ["M8", 148.368, 20.85],
  ["M8", 150.368, 20.85],
  ["M8", 152.368, 20.85],
  ["M8", 154.368, 20.85],
  ["M8", 156.368, 20.85],
  ["M8", 142.368, 19.81],
  ["M8", 144.368, 19.81],
  ["M8", 146.368, 19.81],
  ["M8", 148.368, 19.81],
  ["M8", 150.368, 19.81],
  ["M8", 152.368, 19.81],
  ["M8", 154.368, 19.81],
  ["M8", 156.368, 19.81],
  ["M8", 142.368, 18.77],
  ["M8", 144.368, 18.77],
  ["M8", 146.368, 18.77],
  ["M8", 148.368, 18.77],
  ["M8", 150.368, 18.77],
  ["M8", 152.368, 18.77],
  ["M8", 154.368, 18.77],
  ["M8", 156.368, 18.77],
  ["M8", 142.368, 17.73],
  ["M8", 144.368, 17.73],
  ["M8", 146.368, 17.73],
  ["M8", 148.368, 17.73],
  ["M8", 150.368, 17.73],
  ["M8", 152.368, 17.73],
  ["M8", 154.368, 17.73],
  ["M8", 156.368, 17.73],
  ["M8", 142.368, 16.69],
  ["M8", 144.368, 16.69],
  ["M8", 146.368, 16.69],
  ["M8", 148.368, 16.69],
  ["M8", 150.368, 16.69],
  ["M8", 152.368, 16.69],
  ["M8", 154.368, 16.69],
  ["M8", 156.368, 16.69],
  ["M8", 142.368, 15.65],
  ["M8", 144.368, 15.65],
  ["M8", 146.368, 15.65],
  ["M8", 148.368, 15.65],
  ["M8", 150.368, 15.65],
  ["M8", 152.368, 15.65],
  ["M8", 154.368, 15.65],
  ["M8", 156.368, 15.65],
  ["M8", 142.368, 14.61],
  ["M8", 144.368, 14.61],
  ["M8", 146.368, 14.61],
  ["M8", 148.368, 14.61],
  ["M8", 150.368, 14.61],
  ["M8", 152.368, 14.61],
  ["M8", 154.368, 14.61],
  ["M8", 156.368, 14.61],
  ["M8", 192.368, 29.17],
  ["M8", 194.368, 29.17],
  ["M8", 196.368, 29.17],
  ["M8", 198.368, 29.17],
  ["M8", 200.368, 29.17],
  ["M8", 202.368, 29.17],
  ["M8", 204.368, 29.17],
  ["M8", 206.368, 29.17],
  ["M8", 192.368, 28.13],
  ["M8", 194.368, 28.13],
  ["M8", 196.368, 28.13],
  ["M8", 198.368, 28.13],
  ["M8", 200.368, 28.13],
  ["M8", 202.368, 28.13],
  ["M8", 204.368, 28.13],
  ["M8", 206.368, 28.13],
  ["M8", 192.368, 27.09],
  ["M8", 194.368, 27.09],
  ["M8", 196.368, 27.09],
  ["M8", 198.368, 27.09],
  ["M8", 200.368, 27.09],
  ["M8", 202.368, 27.09],
  ["M8", 204.368, 27.09],
  ["M8", 206.368, 27.09],
  ["M8", 192.368, 26.05],
  ["M8", 194.368, 26.05],
  ["M8", 196.368, 26.05],
  ["M8", 198.368, 26.05],
  ["M8", 200.368, 26.05],
  ["M8", 202.368, 26.05],
  ["M8", 204.368, 26.05],
  ["M8", 206.368, 26.05],
  ["M8", 192.368, 25.01],
  ["M8", 194.368, 25.01],
  ["M8", 196.368, 25.01],
  ["M8", 198.368, 25.01],
  ["M8", 200.368, 25.01],
  ["M8", 202.368, 25.01],
  ["M8", 204.368, 25.01],
  ["M8", 206.368, 25.01],
  ["M8", 192.368, 23.97],
  ["M8", 194.368, 23.97],
  ["M8", 196.368, 23.97],
  ["M8", 198.368, 23.97],
  ["M8", 200.368, 23.97],
  ["M8", 202.368, 23.97],
  ["M8", 204.368, 23.97],
  ["M8", 206.368, 23.97],
  ["M8", 192.368, 22.93],
  ["M8", 194.368, 22.93],
  ["M8", 196.368, 22.93],
  ["M8", 198.368, 22.93],
  ["M8", 200.368, 22.93],
  ["M8", 202.368, 22.93],
  ["M8", 204.368, 22.93],
  ["M8", 206.368, 22.93],
  ["M8", 192.368, 21.89],
  ["M8", 194.368, 21.89],
  ["M8", 196.368, 21.89],
  ["M8", 198.368, 21.89],
  ["M8", 200.368, 21.89],
  ["M8", 202.368, 21.89],
  ["M8", 204.368, 21.89],
  ["M8", 206.368, 21.89],
  ["M8", 192.368, 20.85],
  ["M8", 194.368, 20.85],
  ["M8", 196.368, 20.85],
  ["M8", 198.368, 20.85],
  ["M8", 200.368, 20.85],
  ["M8", 202.368, 20.85],
  ["M8", 204.368, 20.85],
  ["M8", 206.368, 20.85],
  ["M8", 192.368, 19.81],
  ["M8", 194.368, 19.81],
  ["M8", 196.368, 19.81],
  ["M8", 198.368, 19.81],
  ["M8", 200.368, 19.81],
  ["M8", 202.368, 19.81],
  ["M8", 204.368, 19.81],
  ["M8", 206.368, 19.81],
  ["M8", 192.368, 18.77],
  ["M8", 194.368, 18.77],
  ["M8", 196.368, 18.77],
  ["M8", 198.368, 18.77],
  ["M8", 200.368, 18.77],
  ["M8", 202.368, 18.77],
  ["M8", 204.368, 18.77],
  ["M8", 206.368, 18.77],
  ["M8", 192.368, 17.73],
  ["M8", 194.368, 17.73],
  ["M8", 196.368, 17.73],
  ["M8", 198.368, 17.73],
  ["M8", 200.368, 17.73],
  ["M8", 202.368, 17.73],
  ["M8", 204.368, 17.73],
  ["M8", 206.368, 17.73],
  ["M8", 192.368, 16.69],
  ["M8", 194.368, 16.69],
  ["M8", 196.368, 16.69],
  ["M8", 198.368, 16.69],
  ["M8", 200.368, 16.69],
  ["M8", 202.368, 16.69],
  ["M8", 204.368, 16.69],
  ["M8", 206.368, 16.69],
  ["M8", 192.368, 15.65],
  ["M8", 194.368, 15.65],
  ["M8", 196.368, 15.65],
  ["M8", 198.368, 15.65],
  ["M8", 200.368, 15.65],
  ["M8", 202.368, 15.65],
  ["M8", 204.368, 15.65],
  ["M8", 206.368, 15.65],
  ["M8", 192.368, 14.61],
  ["M8", 194.368, 14.61],
  ["M8", 196.368, 14.61],
  ["M8", 198.368, 14.61],
  ["M8", 200.368, 14.61],
  ["M8", 202.368, 14.61],
  ["M8", 204.368, 14.61],
  ["M8", 206.368, 14.61],
]
VSS = [
  ["M8", 2.368, 28.65],
  ["M8", 4.368, 28.65],
  ["M8", 6.368, 28.65],
  ["M8", 2.368, 27.61],
  ["M8", 4.368, 27.61],
  ["M8", 6.368, 27.61],
  ["M8", 2.368, 26.57],
  ["M8", 4.368, 26.57],
  ["M8", 6.368, 26.57],
  ["M8", 2.368, 25.53],
  ["M8", 4.368, 25.53],
  ["M8", 6.368, 25.53],
  ["M8", 2.368, 24.49],
  ["M8", 4.368, 24.49],
  ["M8", 6.368, 24.49],
  ["M8", 2.368, 23.45],
  ["M8", 4.368, 23.45],
  ["M8", 6.368, 23.45],
  ["M8", 2.368, 22.41],
  ["M8", 4.368, 22.41],
  ["M8", 6.368, 22.41],
  ["M8", 2.368, 21.37],
  ["M8", 4.368, 21.37],
  ["M8", 6.368, 21.37],
  ["M8", 2.368, 20.33],
  ["M8", 4.368, 20.33],
  ["M8", 6.368, 20.33],
  ["M8", 2.368, 19.29],
  ["M8", 4.368, 19.29],
  ["M8", 6.368, 19.29],
  ["M8", 2.368, 18.25],
  ["M8", 4.368, 18.25],
  ["M8", 6.368, 18.25],
  ["M8", 2.368, 17.21],
  ["M8", 4.368, 17.21],
  ["M8", 6.368, 17.21],
  ["M8", 2.368, 16.17],
  ["M8", 4.368, 16.17],
  ["M8", 6.368, 16.17],
  ["M8", 2.368, 15.13],
  ["M8", 4.368, 15.13],
  ["M8", 6.368, 15.13],
  ["M8", 2.368, 14.09],
  ["M8", 4.368, 14.09],
  ["M8", 6.368, 14.09],
  ["M8", 42.368, 28.65],
  ["M8", 44.368, 28.65],
  ["M8", 46.368, 28.65],
  ["M8", 48.368, 28.65],
  ["M8", 50.368, 28.65],
  ["M8", 52.368, 28.65],
  ["M8", 54.368, 28.65],
  ["M8", 56.368, 28.65],
  ["M8", 42.368, 27.61],
  ["M8", 44.368, 27.61],
  ["M8", 46.368, 27.61],
  ["M8", 48.368, 27.61],
  ["M8", 50.368, 27.61],
  ["M8", 52.368, 27.61],
  ["M8", 54.368, 27.61],
  ["M8", 56.368, 27.61],
  ["M8", 42.368, 26.57],
  ["M8", 44.368, 26.57],
  ["M8", 46.368, 26.57],
  ["M8", 48.368, 26.57],
  ["M8", 50.368, 26.57],
  ["M8", 52.368, 26.57],
  ["M8", 54.368, 26.57],
  ["M8", 56.368, 26.57],
  ["M8", 42.368, 25.53],
  ["M8", 44.368, 25.53],
  ["M8", 46.368, 25.53],
  ["M8", 48.368, 25.53],
  ["M8", 50.368, 25.53],
  ["M8", 52.368, 25.53],
  ["M8", 54.368, 25.53],
  ["M8", 56.368, 25.53],
  ["M8", 42.368, 24.49],
  ["M8", 44.368, 24.49],
  ["M8", 46.368, 24.49],
  ["M8", 48.368, 24.49],
  ["M8", 50.368, 24.49],
  ["M8", 52.368, 24.49],
  ["M8", 54.368, 24.49],
  ["M8", 56.368, 24.49],
  ["M8", 42.368, 23.45],
  ["M8", 44.368, 23.45],
  ["M8", 46.368, 23.45],
  ["M8", 48.368, 23.45],
  ["M8", 50.368, 23.45],
  ["M8", 52.368, 23.45],
  ["M8", 54.368, 23.45],
  ["M8", 56.368, 23.45],
  ["M8", 42.368, 22.41],
  ["M8", 44.368, 22.41],
  ["M8", 46.368, 22.41],
  ["M8", 48.368, 22.41],
  ["M8", 50.368, 22.41],
  ["M8", 52.368, 22.41],
  ["M8", 54.368, 22.41],
  ["M8", 56.368, 22.41],
  ["M8", 42.368, 21.37],
  ["M8", 44.368, 21.37],
  ["M8", 46.368, 21.37],
  ["M8", 48.368, 21.37],
  ["M8", 50.368, 21.37],
  ["M8", 52.368, 21.37],
  ["M8", 54.368, 21.37],
  ["M8", 56.368, 21.37],
  ["M8", 42.368, 20.33],
  ["M8", 44.368, 20.33],
  ["M8", 46.368, 20.33],
  ["M8", 48.368, 20.33],
  ["M8", 50.368, 20.33],
  ["M8", 52.368, 20.33],
  ["M8", 54.368, 20.33],
  ["M8", 56.368, 20.33],
  ["M8", 42.368, 19.29],
  ["M8", 44.368, 19.29],
  ["M8", 46.368, 19.29],
  ["M8", 48.368, 19.29],
  ["M8", 50.368, 19.29],
  ["M8", 52.368, 19.29],
  ["M8", 54.368, 19.29],
  ["M8", 56.368, 19.29],
  ["M8", 42.368, 18.25],
  ["M8", 44.368, 18.25],
  ["M8", 46.368, 18.25],
  ["M8", 48.368, 18.25],
  ["M8", 50.368, 18.25],
  ["M8", 52.368, 18.25],
  ["M8", 54.368, 18.25],
  ["M8", 56.368, 18.25],
  ["M8", 42.368, 17.21],
  ["M8", 44.368, 17.21],
  ["M8", 46.368, 17.21],
  ["M8", 48.368, 17.21],
  ["M8", 50.368, 17.21],
  ["M8", 52.368, 17.21],
  ["M8", 54.368, 17.21],
  ["M8", 56.368, 17.21],
  ["M8", 42.368, 16.17],
  ["M8", 44.368, 16.17],
  ["M8", 46.368, 16.17],
  ["M8", 48.368, 16.17],
  ["M8", 50.368, 16.17],
  ["M8", 52.368, 16.17],
  ["M8", 54.368, 16.17],
  ["M8", 56.368, 16.17],
  ["M8", 42.368, 15.13],
  ["M8", 44.368, 15.13],
  ["M8", 46.368, 15.13],
  ["M8", 48.368, 15.13],
  ["M8", 50.368, 15.13],
  ["M8", 52.368, 15.13],
  ["M8", 54.368, 15.13],
  ["M8", 56.368, 15.13],
  ["M8", 42.368, 14.09],
  ["M8", 44.368, 14.09],
  ["M8", 46.368, 14.09],
  ["M8", 48.368, 14.09],
  ["M8", 50.368, 14.09],
  ["M8", 52.368, 14.09],
  ["M8", 54.368, 14.09],
  ["M8", 56.368, 14.09],
  ["M8", 92.368, 28.65],
  ["M8", 94.368, 28.65],
  ["M8", 96.368, 28.65],
  ["M8", 98.368, 28.65],
  ["M8", 100.368, 28.65],
  ["M8", 102.368, 28.65],
  ["M8", 104.368, 28.65],
  ["M8", 106.368, 28.65],
  ["M8", 92.368, 27.61],
  ["M8", 94.368, 27.61],
  ["M8", 96.368, 27.61],
  ["M8", 98.368, 27.61],
  ["M8", 100.368, 27.61],
  ["M8", 102.368, 27.61],
  ["M8", 104.368, 27.61],
  ["M8", 106.368, 27.61],
  ["M8", 92.368, 26.57],
  ["M8", 94.368, 26.57],
  ["M8", 96.368, 26.57],
  ["M8", 98.368, 26.57],
  ["M8", 100.368, 26.57],
  ["M8", 102.368, 26.57],
  ["M8", 104.368, 26.57],
  ["M8", 106.368, 26.57],
  ["M8", 92.368, 25.53],
  ["M8", 94.368, 25.53],
  ["M8", 96.368, 25.53],
  ["M8", 98.368, 25.53],
  ["M8", 100.368, 25.53],
  ["M8", 102.368, 25.53],
  ["M8", 104.368, 25.53],
  ["M8", 106.368, 25.53],
  ["M8", 92.368, 24.49],
  ["M8", 94.368, 24.49],
  ["M8", 96.368, 24.49],
  ["M8", 98.368, 24.49],
  ["M8", 100.368, 24.49],
  ["M8", 102.368, 24.49],
  ["M8", 104.368, 24.49],
  ["M8", 106.368, 24.49],
  ["M8", 92.368, 23.45],
  ["M8", 94.368, 23.45],
  ["M8", 96.368, 23.45],
  ["M8", 98.368, 23.45],
  ["M8", 100.368, 23.45],
  ["M8", 102.368, 23.45],
  ["M8", 104.368, 23.45],
  ["M8", 106.368, 23.45],
  ["M8", 92.368, 22.41],
  ["M8", 94.368, 22.41],
  ["M8", 96.368, 22.41],
  ["M8", 98.368, 22.41],
  ["M8", 100.368, 22.41],
  ["M8", 102.368, 22.41],
  ["M8", 104.368, 22.41],
  ["M8", 106.368, 22.41],
  ["M8", 92.368, 21.37],
  ["M8", 94.368, 21.37],
  ["M8", 96.368, 21.37],
  ["M8", 98.368, 21.37],
  ["M8", 100.368, 21.37],
  ["M8", 102.368, 21.37],
  ["M8", 104.368, 21.37],
  ["M8", 106.368, 21.37],
  ["M8", 92.368, 20.33],
  ["M8", 94.368, 20.33],
  ["M8", 96.368, 20.33],
  ["M8", 98.368, 20.33],
  ["M8", 100.368, 20.33],
  ["M8", 102.368, 20.33],
  ["M8", 104.368, 20.33],
  ["M8", 106.368, 20.33],
  ["M8", 92.368, 19.29],
  ["M8", 94.368, 19.29],
  ["M8", 96.368, 19.29],
  ["M8", 98.368, 19.29],
  ["M8", 100.368, 19.29],
  ["M8", 102.368, 19.29],
  ["M8", 104.368, 19.29],
  ["M8", 106.368, 19.29],
  ["M8", 92.368, 18.25],
  ["M8", 94.368, 18.25],
  ["M8", 96.368, 18.25],
  ["M8", 98.368, 18.25],
  ["M8", 100.368, 18.25],
  ["M8", 102.368, 18.25],
  ["M8", 104.368, 18.25],
  ["M8", 106.368, 18.25],
  ["M8", 92.368, 17.21],
  ["M8", 94.368, 17.21],
  ["M8", 96.368, 17.21],
  ["M8", 98.368, 17.21],
  ["M8", 100.368, 17.21],
  ["M8", 102.368, 17.21],
  ["M8", 104.368, 17.21],
  ["M8", 106.368, 17.21],
  ["M8", 92.368, 16.17],
  ["M8", 94.368, 16.17],
  ["M8", 96.368, 16.17],
  ["M8", 98.368, 16.17],
  ["M8", 100.368, 16.17],
  ["M8", 102.368, 16.17],
  ["M8", 104.368, 16.17],
  ["M8", 106.368, 16.17],
  ["M8", 92.368, 15.13],
  ["M8", 94.368, 15.13],
  ["M8", 96.368, 15.13],
  ["M8", 98.368, 15.13],
  ["M8", 100.368, 15.13],
  ["M8", 102.368, 15.13],
  ["M8", 104.368, 15.13],
  ["M8", 106.368, 15.13],
  ["M8", 92.368, 14.09],
  ["M8", 94.368, 14.09],
  ["M8", 96.368, 14.09],
  ["M8", 98.368, 14.09],
  ["M8", 100.368, 14.09],
  ["M8", 102.368, 14.09],
  ["M8", 104.368, 14.09],
  ["M8", 106.368, 14.09],
  ["M8", 142.368, 28.65],
  ["M8", 144.368, 28.65],
  ["M8", 146.368, 28.65],
  ["M8", 148.368, 28.65],
  ["M8", 150.368, 28.65],
  ["M8", 152.368, 28.65],
  ["M8", 154.368, 28.65],
  ["M8", 156.368, 28.65],
  ["M8", 142.368, 27.61],
  ["M8", 144.368, 27.61],
  ["M8", 146.368, 27.61],
  ["M8", 148.368, 27.61],
  ["M8", 150.368, 27.61],
  ["M8", 152.368, 27.61],
  ["M8", 154.368, 27.61],
  ["M8", 156.368, 27.61],
  ["M8", 142.368, 26.57],
  ["M8", 144.368, 26.57],
  ["M8", 146.368, 26.57],
  ["M8", 148.368, 26.57],
  ["M8", 150.368, 26.57],
  ["M8", 152.368, 26.57],
  ["M8", 154.368, 26.57],
  ["M8", 156.368, 26.57],
  ["M8", 142.368, 25.53],
  ["M8", 144.368, 25.53],
  ["M8", 146.368, 25.53],
  ["M8", 148.368, 25.53],
  ["M8", 150.368, 25.53],
  ["M8", 152.368, 25.53],
  ["M8", 154.368, 25.53],
  ["M8", 156.368, 25.53],
  ["M8", 142.368, 24.49],
  ["M8", 144.368, 24.49],
  ["M8", 146.368, 24.49],
  ["M8", 148.368, 24.49],
  ["M8", 150.368, 24.49],
  ["M8", 152.368, 24.49],
  ["M8", 154.368, 24.49],
  ["M8", 156.368, 24.49],
  ["M8", 142.368, 23.45],
  ["M8", 144.368, 23.45],
  ["M8", 146.368, 23.45],
  ["M8", 148.368, 23.45],
  ["M8", 150.368, 23.45],
  ["M8", 152.368, 23.45],
  ["M8", 154.368, 23.45],
  ["M8", 156.368, 23.45],
  ["M8", 142.368, 22.41],
  ["M8", 144.368, 22.41],
  ["M8", 146.368, 22.41],
  ["M8", 148.368, 22.41],
  ["M8", 150.368, 22.41],
  ["M8", 152.368, 22.41],
  ["M8", 154.368, 22.41],
  ["M8", 156.368, 22.41],
  ["M8", 142.368, 21.37],
  ["M8", 144.368, 21.37],
  ["M8", 146.368, 21.37],
  ["M8", 148.368, 21.37],
  ["M8", 150.368, 21.37],
  ["M8", 152.368, 21.37],
  ["M8", 154.368, 21.37],
  ["M8", 156.368, 21.37],
  ["M8", 142.368, 20.33],
  ["M8", 144.368, 20.33],
  ["M8", 146.368, 20.33],
  ["M8", 148.368, 20.33],
  ["M8", 150.368, 20.33],
  ["M8", 152.368, 20.33],
  ["M8", 154.368, 20.33],
  ["M8", 156.368, 20.33],
  ["M8", 142.368, 19.29],
  ["M8", 144.368, 19.29],
  ["M8", 146.368, 19.29],
  ["M8", 148.368, 19.29],
  ["M8", 150.368, 19.29],
  ["M8", 152.368, 19.29],
  ["M8", 154.368, 19.29],
  ["M8", 156.368, 19.29],
  ["M8", 142.368, 18.25],
  ["M8", 144.368, 18.25],
  ["M8", 146.368, 18.25],
  ["M8", 148.368, 18.25],
  ["M8", 150.368, 18.25],
  ["M8", 152.368, 18.25],
  ["M8", 154.368, 18.25],
  ["M8", 156.368, 18.25],
  ["M8", 142.368, 17.21],
  ["M8", 144.368, 17.21],
  ["M8", 146.368, 17.21],
  ["M8", 148.368, 17.21],
  ["M8", 150.368, 17.21],
  ["M8", 152.368, 17.21],
  ["M8", 154.368, 17.21],
  ["M8", 156.368, 17.21],
  ["M8", 142.368, 16.17],
  ["M8", 144.368, 16.17],
  ["M8", 146.368, 16.17],
  ["M8", 148.368, 16.17],
  ["M8", 150.368, 16.17],
  ["M8", 152.368, 16.17],
  ["M8", 154.368, 16.17],
  ["M8", 156.368, 16.17],
  ["M8", 142.368, 15.13],
  ["M8", 144.368, 15.13],
  ["M8", 146.368, 15.13],
  ["M8", 148.368, 15.13],
  ["M8", 150.368, 15.13],
  ["M8", 152.368, 15.13],
  ["M8", 154.368, 15.13],
  ["M8", 156.368, 15.13],
  ["M8", 142.368, 14.09],
  ["M8", 144.368, 14.09],
  ["M8", 146.368, 14.09],
  ["M8", 148.368, 14.09],
  ["M8", 150.368, 14.09],
  ["M8", 152.368, 14.09],
  ["M8", 154.368, 14.09],
  ["M8", 156.368, 14.09],
  ["M8", 192.368, 28.65],
  ["M8", 194.368, 28.65],
  ["M8", 196.368, 28.65],
  ["M8", 198.368, 28.65],
  ["M8", 200.368, 28.65],
  ["M8", 202.368, 28.65],
  ["M8", 204.368, 28.65],
  ["M8", 206.368, 28.65],
  ["M8", 192.368, 27.61],
  ["M8", 194.368, 27.61],
  ["M8", 196.368, 27.61],
  ["M8", 198.368, 27.61],
  ["M8", 200.368, 27.61],
  ["M8", 202.368, 27.61],
  ["M8", 204.368, 27.61],
  ["M8", 206.368, 27.61],
  ["M8", 192.368, 26.57],
  ["M8", 194.368, 26.57],
  ["M8", 196.368, 26.57],
  ["M8", 198.368, 26.57],
  ["M8", 200.368, 26.57],
  ["M8", 202.368, 26.57],
  ["M8", 204.368, 26.57],
  ["M8", 206.368, 26.57],
  ["M8", 192.368, 25.53],
  ["M8", 194.368, 25.53],
  ["M8", 196.368, 25.53],
  ["M8", 198.368, 25.53],
  ["M8", 200.368, 25.53],
  ["M8", 202.368, 25.53],
  ["M8", 204.368, 25.53],
  ["M8", 206.368, 25.53],
  ["M8", 192.368, 24.49],
  ["M8", 194.368, 24.49],
  ["M8", 196.368, 24.49],
  ["M8", 198.368, 24.49],
  ["M8", 200.368, 24.49],
  ["M8", 202.368, 24.49],
  ["M8", 204.368, 24.49],
  ["M8", 206.368, 24.49],
  ["M8", 192.368, 23.45],
  ["M8", 194.368, 23.45],
  ["M8", 196.368, 23.45],
  ["M8", 198.368, 23.45],
  ["M8", 200.368, 23.45],
  ["M8", 202.368, 23.45],
  ["M8", 204.368, 23.45],
  ["M8", 206.368, 23.45],
  ["M8", 192.368, 22.41],
  ["M8", 194.368, 22.41],
  ["M8", 196.368, 22.41],
  ["M8", 198.368, 22.41],
  ["M8", 200.368, 22.41],
  ["M8", 202.368, 22.41],
  ["M8", 204.368, 22.41],
  ["M8", 206.368, 22.41],
  ["M8", 192.368, 21.37],
  ["M8", 194.368, 21.37],
  ["M8", 196.368, 21.37],
  ["M8", 198.368, 21.37],
  ["M8", 200.368, 21.37],
  ["M8", 202.368, 21.37],
  ["M8", 204.368, 21.37],
  ["M8", 206.368, 21.37],
  ["M8", 192.368, 20.33],
  ["M8", 194.368, 20.33],
  ["M8", 196.368, 20.33],
  ["M8", 198.368, 20.33],
  ["M8", 200.368, 20.33],
  ["M8", 202.368, 20.33],
  ["M8", 204.368, 20.33],
  ["M8", 206.368, 20.33],
  ["M8", 192.368, 19.29],
  ["M8", 194.368, 19.29],
  ["M8", 196.368, 19.29],
  ["M8", 198.368, 19.29],
  ["M8", 200.368, 19.29],
  ["M8", 202.368, 19.29],
  ["M8", 204.368, 19.29],
  ["M8", 206.368, 19.29],
  ["M8", 192.368, 18.25],
  ["M8", 194.368, 18.25],
  ["M8", 196.368, 18.25],
  ["M8", 198.368, 18.25],
  ["M8", 200.368, 18.25],
  ["M8", 202.368, 18.25],
  ["M8", 204.368, 18.25],
  ["M8", 206.368, 18.25],
  ["M8", 192.368, 17.21],
  ["M8", 194.368, 17.21],
  ["M8", 196.368, 17.21],
  ["M8", 198.368, 17.21],
  ["M8", 200.368, 17.21],
  ["M8", 202.368, 17.21],
  ["M8", 204.368, 17.21],
  ["M8", 206.368, 17.21],
  ["M8", 192.368, 16.17],
  ["M8", 194.368, 16.17],
  ["M8", 196.368, 16.17],
  ["M8", 198.368, 16.17],
  ["M8", 200.368, 16.17],
  ["M8", 202.368, 16.17],
  ["M8", 204.368, 16.17],
  ["M8", 206.368, 16.17],
  ["M8", 192.368, 15.13],
  ["M8", 194.368, 15.13],
  ["M8", 196.368, 15.13],
  ["M8", 198.368, 15.13],
  ["M8", 200.368, 15.13],
  ["M8", 202.368, 15.13],
  ["M8", 204.368, 15.13],
  ["M8", 206.368, 15.13],
  ["M8", 192.368, 14.09],
  ["M8", 194.368, 14.09],
  ["M8", 196.368, 14.09],
  ["M8", 198.368, 14.09],
  ["M8", 200.368, 14.09],
  ["M8", 202.368, 14.09],
  ["M8", 204.368, 14.09],
  ["M8", 206.368, 14.09],
]
