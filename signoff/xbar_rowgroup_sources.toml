# Written by flow/power/bump_map.py from the partition grid; run it again after a grid change.
[power.sources]
VDD = [
  ["M8", 4.568, 28.9],
  ["M8", 6.568, 28.9],
  ["M8", 8.568, 28.9],
  ["M8", 10.568, 28.9],
  ["M8", 12.568, 28.9],
  ["M8", 14.568, 28.9],
  ["M8", 16.568, 28.9],
  ["M8", 18.568, 28.9],
  ["M8", 4.568, 27.86],
  ["M8", 6.568, 27.86],
  ["M8", 8.568, 27.86],
  ["M8", 10.568, 27.86],
  ["M8", 12.568, 27.86],
  ["M8", 14.568, 27.86],
  ["M8", 16.568, 27.86],
  ["M8", 18.568, 27.86],
  ["M8", 4.568, 26.82],
  ["M8", 6.568, 26.82],
  ["M8", 8.568, 26.82],
  ["M8", 10.568, 26.82],
  ["M8", 12.568, 26.82],
  ["M8", 14.568, 26.82],
  ["M8", 16.568, 26.82],
  ["M8", 18.568, 26.82],
  ["M8", 4.568, 25.78],
  ["M8", 6.568, 25.78],
  ["M8", 8.568, 25.78],
  ["M8", 10.568, 25.78],
  ["M8", 12.568, 25.78],
  ["M8", 14.568, 25.78],
  ["M8", 16.568, 25.78],
  ["M8", 18.568, 25.78],
  ["M8", 4.568, 24.74],
  ["M8", 6.568, 24.74],
  ["M8", 8.568, 24.74],
  ["M8", 10.568, 24.74],
  ["M8", 12.568, 24.74],
  ["M8", 14.568, 24.74],
  ["M8", 16.568, 24.74],
  ["M8", 18.568, 24.74],
  ["M8", 4.568, 23.7],
  ["M8", 6.568, 23.7],
  ["M8", 8.568, 23.7],
  ["M8", 10.568, 23.7],
  ["M8", 12.568, 23.7],
  ["M8", 14.568, 23.7],
  ["M8", 16.568, 23.7],
  ["M8", 18.568, 23.7],
  ["M8", 4.568, 22.66],
  ["M8", 6.568, 22.66],
  ["M8", 8.568, 22.66],
  ["M8", 10.568, 22.66],
  ["M8", 12.568, 22.66],
  ["M8", 14.568, 22.66],
  ["M8", 16.568, 22.66],
  ["M8", 18.568, 22.66],
  ["M8", 4.568, 21.62],
  ["M8", 6.568, 21.62],
  ["M8", 8.568, 21.62],
  ["M8", 10.568, 21.62],
  ["M8", 12.568, 21.62],
  ["M8", 14.568, 21.62],
  ["M8", 16.568, 21.62],
  ["M8", 18.568, 21.62],
  ["M8", 4.568, 20.58],
  ["M8", 6.568, 20.58],
  ["M8", 8.568, 20.58],
  ["M8", 10.568, 20.58],
  ["M8", 12.568, 20.58],
  ["M8", 14.568, 20.58],
  ["M8", 16.568, 20.58],
  ["M8", 18.568, 20.58],
  ["M8", 4.568, 19.54],
  ["M8", 6.568, 19.54],
  ["M8", 8.568, 19.54],
  ["M8", 10.568, 19.54],
  ["M8", 12.568, 19.54],
  ["M8", 14.568, 19.54],
  ["M8", 16.568, 19.54],
  ["M8", 18.568, 19.54],
  ["M8", 4.568, 18.5],
  ["M8", 6.568, 18.5],
  ["M8", 8.568, 18.5],
  ["M8", 10.568, 18.5],
  ["M8", 12.568, 18.5],
  ["M8", 14.568, 18.5],
  ["M8", 16.568, 18.5],
  ["M8", 18.568, 18.5],
  ["M8", 4.568, 17.46],
  ["M8", 6.568, 17.46],
  ["M8", 8.568, 17.46],
  ["M8", 10.568, 17.46],
  ["M8", 12.568, 17.46],
  ["M8", 14.568, 17.46],
  ["M8", 16.568, 17.46],
  ["M8", 18.568, 17.46],
  ["M8", 4.568, 16.42],
  ["M8", 6.568, 16.42],
  ["M8", 8.568, 16.42],
  ["M8", 10.568, 16.42],
  ["M8", 12.568, 16.42],
  ["M8", 14.568, 16.42],
  ["M8", 16.568, 16.42],
  ["M8", 18.568, 16.42],
  ["M8", 4.568, 15.38],
  ["M8", 6.568, 15.38],
  ["M8", 8.568, 15.38],
  ["M8", 10.568, 15.38],
  ["M8", 12.568, 15.38],
  ["M8", 14.568, 15.38],
  ["M8", 16.568, 15.38],
  ["M8", 18.568, 15.38],
  ["M8", 4.568, 14.34],
  ["M8", 6.568, 14.34],
  ["M8", 8.568, 14.34],
  ["M8", 10.568, 14.34],
  ["M8", 12.568, 14.34],
  ["M8", 14.568, 14.34],
  ["M8", 16.568, 14.34],
  ["M8", 18.568, 14.34],
  ["M8", 104.568, 28.9],
  ["M8", 106.568, 28.9],
  ["M8", 108.568, 28.9],
  ["M8", 110.568, 28.9],
  ["M8", 112.568, 28.9],
  ["M8", 114.568, 28.9],
  ["M8", 116.568, 28.9],
  ["M8", 118.568, 28.9],
  ["M8", 104.568, 27.86],
  ["M8", 106.568, 27.86],
  ["M8", 108.568, 27.86],
  ["M8", 110.568, 27.86],
  ["M8", 112.568, 27.86],
  ["M8", 114.568, 27.86],
  ["M8", 116.568, 27.86],
  ["M8", 118.568, 27.86],
  ["M8", 104.568, 26.82],
  ["M8", 106.568, 26.82],
  ["M8", 108.568, 26.82],
  ["M8", 110.568, 26.82],
  ["M8", 112.568, 26.82],
  ["M8", 114.568, 26.82],
  ["M8", 116.568, 26.82],
  ["M8", 118.568, 26.82],
  ["M8", 104.568, 25.78],
  ["M8", 106.568, 25.78],
  ["M8", 108.568, 25.78],
  ["M8", 110.568, 25.78],
  ["M8", 112.568, 25.78],
  ["M8", 114.568, 25.78],
  ["M8", 116.568, 25.78],
  ["M8", 118.568, 25.78],
  ["M8", 104.568, 24.74],
  ["M8", 106.568, 24.74],
  ["M8", 108.568, 24.74],
  ["M8", 110.568, 24.74],
  ["M8", 112.568, 24.74],
  ["M8", 114.568, 24.74],
  ["M8", 116.568, 24.74],
  ["M8", 118.568, 24.74],
  ["M8", 104.568, 23.7],
  ["M8", 106.568, 23.7],
  ["M8", 108.568, 23.7],
  ["M8", 110.568, 23.7],
  ["M8", 112.568, 23.7],
  ["M8", 114.568, 23.7],
  ["M8", 116.568, 23.7],
  ["M8", 118.568, 23.7],
  ["M8", 104.568, 22.66],
  ["M8", 106.568, 22.66],
  ["M8", 108.568, 22.66],
  ["M8", 110.568, 22.66],
  ["M8", 112.568, 22.66],
  ["M8", 114.568, 22.66],
  ["M8", 116.568, 22.66],
  ["M8", 118.568, 22.66],
  ["M8", 104.568, 21.62],
  ["M8", 106.568, 21.62],
  ["M8", 108.568, 21.62],
  ["M8", 110.568, 21.62],
  ["M8", 112.568, 21.62],
  ["M8", 114.568, 21.62],
  ["M8", 116.568, 21.62],
  ["M8", 118.568, 21.62],
  ["M8", 104.568, 20.58],
  ["M8", 106.568, 20.58],
  ["M8", 108.568, 20.58],
  ["M8", 110.568, 20.58],
  ["M8", 112.568, 20.58],
  ["M8", 114.568, 20.58],
  ["M8", 116.568, 20.58],
  ["M8", 118.568, 20.58],
  ["M8", 104.568, 19.54],
  ["M8", 106.568, 19.54],
  ["M8", 108.568, 19.54],
  ["M8", 110.568, 19.54],
  ["M8", 112.568, 19.54],
  ["M8", 114.568, 19.54],
  ["M8", 116.568, 19.54],
  ["M8", 118.568, 19.54],
  ["M8", 104.568, 18.5],
  ["M8", 106.568, 18.5],
  ["M8", 108.568, 18.5],
  ["M8", 110.568, 18.5],
  ["M8", 112.568, 18.5],
  ["M8", 114.568, 18.5],
  ["M8", 116.568, 18.5],
  ["M8", 118.568, 18.5],
  ["M8", 104.568, 17.46],
  ["M8", 106.568, 17.46],
  ["M8", 108.568, 17.46],
  ["M8", 110.568, 17.46],
  ["M8", 112.568, 17.46],
  ["M8", 114.568, 17.46],
  ["M8", 116.568, 17.46],
  ["M8", 118.568, 17.46],
  ["M8", 104.568, 16.42],
  ["M8", 106.568, 16.42],
  ["M8", 108.568, 16.42],
  ["M8", 110.568, 16.42],
  ["M8", 112.568, 16.42],
  ["M8", 114.568, 16.42],
  ["M8", 116.568, 16.42],
  ["M8", 118.568, 16.42],
  ["M8", 104.568, 15.38],
  ["M8", 106.568, 15.38],
  ["M8", 108.568, 15.38],
  ["M8", 110.568, 15.38],
  ["M8", 112.568, 15.38],
  ["M8", 114.568, 15.38],
  ["M8", 116.568, 15.38],
  ["M8", 118.568, 15.38],
  ["M8", 104.568, 14.34],
  ["M8", 106.568, 14.34],
  ["M8", 108.568, 14.34],
  ["M8", 110.568, 14.34],
  ["M8", 112.568, 14.34],
  ["M8", 114.568, 14.34],
  ["M8", 116.568, 14.34],
  ["M8", 118.568, 14.34],
  ["M8", 204.568, 28.9],
  ["M8", 206.568, 28.9],
  ["M8", 208.568, 28.9],
  ["M8", 210.568, 28.9],
  ["M8", 212.568, 28.9],
  ["M8", 214.568, 28.9],
  ["M8", 216.568, 28.9],
  ["M8", 218.568, 28.9],
  ["M8", 204.568, 27.86],
  ["M8", 206.568, 27.86],
  ["M8", 208.568, 27.86],
  ["M8", 210.568, 27.86],
  ["M8", 212.568, 27.86],
  ["M8", 214.568, 27.86],
  ["M8", 216.568, 27.86],
  ["M8", 218.568, 27.86],
  ["M8", 204.568, 26.82],
  ["M8", 206.568, 26.82],
  ["M8", 208.568, 26.82],
  ["M8", 210.568, 26.82],
  ["M8", 212.568, 26.82],
  ["M8", 214.568, 26.82],
  ["M8", 216.568, 26.82],
  ["M8", 218.568, 26.82],
  ["M8", 204.568, 25.78],
  ["M8", 206.568, 25.78],
  ["M8", 208.568, 25.78],
  ["M8", 210.568, 25.78],
  ["M8", 212.568, 25.78],
  ["M8", 214.568, 25.78],
  ["M8", 216.568, 25.78],
  ["M8", 218.568, 25.78],
  ["M8", 204.568, 24.74],
  ["M8", 206.568, 24.74],
  ["M8", 208.568, 24.74],
  ["M8", 210.568, 24.74],
  ["M8", 212.568, 24.74],
  ["M8", 214.568, 24.74],
  ["M8", 216.568, 24.74],
  ["M8", 218.568, 24.74],
  ["M8", 204.568, 23.7],
  ["M8", 206.568, 23.7],
  ["M8", 208.568, 23.7],
  ["M8", 210.568, 23.7],
  ["M8", 212.568, 23.7],
  ["M8", 214.568, 23.7],
  ["M8", 216.568, 23.7],
  ["M8", 218.568, 23.7],
  ["M8", 204.568, 22.66],
  ["M8", 206.568, 22.66],
  ["M8", 208.568, 22.66],
  ["M8", 210.568, 22.66],
  ["M8", 212.568, 22.66],
  ["M8", 214.568, 22.66],
  ["M8", 216.568, 22.66],
  ["M8", 218.568, 22.66],
  ["M8", 204.568, 21.62],
  ["M8", 206.568, 21.62],
  ["M8", 208.568, 21.62],
  ["M8", 210.568, 21.62],
  ["M8", 212.568, 21.62],
  ["M8", 214.568, 21.62],
  ["M8", 216.568, 21.62],
  ["M8", 218.568, 21.62],
  ["M8", 204.568, 20.58],
  ["M8", 206.568, 20.58],
  ["M8", 208.568, 20.58],
  ["M8", 210.568, 20.58],
  ["M8", 212.568, 20.58],
  ["M8", 214.568, 20.58],
  ["M8", 216.568, 20.58],
  ["M8", 218.568, 20.58],
  ["M8", 204.568, 19.54],
  ["M8", 206.568, 19.54],
  ["M8", 208.568, 19.54],
  ["M8", 210.568, 19.54],
  ["M8", 212.568, 19.54],
  ["M8", 214.568, 19.54],
  ["M8", 216.568, 19.54],
  ["M8", 218.568, 19.54],
  ["M8", 204.568, 18.5],
  ["M8", 206.568, 18.5],
  ["M8", 208.568, 18.5],
  ["M8", 210.568, 18.5],
  ["M8", 212.568, 18.5],
  ["M8", 214.568, 18.5],
  ["M8", 216.568, 18.5],
  ["M8", 218.568, 18.5],
  ["M8", 204.568, 17.46],
  ["M8", 206.568, 17.46],
  ["M8", 208.568, 17.46],
  ["M8", 210.568, 17.46],
  ["M8", 212.568, 17.46],
  ["M8", 214.568, 17.46],
  ["M8", 216.568, 17.46],
  ["M8", 218.568, 17.46],
  ["M8", 204.568, 16.42],
  ["M8", 206.568, 16.42],
  ["M8", 208.568, 16.42],
  ["M8", 210.568, 16.42],
  ["M8", 212.568, 16.42],
  ["M8", 214.568, 16.42],
  ["M8", 216.568, 16.42],
  ["M8", 218.568, 16.42],
  ["M8", 204.568, 15.38],
  ["M8", 206.568, 15.38],
  ["M8", 208.568, 15.38],
  ["M8", 210.568, 15.38],
  ["M8", 212.568, 15.38],
  ["M8", 214.568, 15.38],
  ["M8", 216.568, 15.38],
  ["M8", 218.568, 15.38],
  ["M8", 204.568, 14.34],
  ["M8", 206.568, 14.34],
  ["M8", 208.568, 14.34],
  ["M8", 210.568, 14.34],
  ["M8", 212.568, 14.34],
  ["M8", 214.568, 14.34],
  ["M8", 216.568, 14.34],
  ["M8", 218.568, 14.34],
]
VSS = [
  ["M8", 54.568, 29.42],
  ["M8", 56.568, 29.42],
  ["M8", 58.568, 29.42],
  ["M8", 60.568, 29.42],
  ["M8", 62.568, 29.42],
  ["M8", 64.568, 29.42],
  ["M8", 66.568, 29.42],
  ["M8", 68.568, 29.42],
  ["M8", 54.568, 28.38],
  ["M8", 56.568, 28.38],
  ["M8", 58.568, 28.38],
  ["M8", 60.568, 28.38],
  ["M8", 62.568, 28.38],
  ["M8", 64.568, 28.38],
  ["M8", 66.568, 28.38],
  ["M8", 68.568, 28.38],
  ["M8", 54.568, 27.34],
  ["M8", 56.568, 27.34],
  ["M8", 58.568, 27.34],
  ["M8", 60.568, 27.34],
  ["M8", 62.568, 27.34],
  ["M8", 64.568, 27.34],
  ["M8", 66.568, 27.34],
  ["M8", 68.568, 27.34],
  ["M8", 54.568, 26.3],
  ["M8", 56.568, 26.3],
  ["M8", 58.568, 26.3],
  ["M8", 60.568, 26.3],
  ["M8", 62.568, 26.3],
  ["M8", 64.568, 26.3],
  ["M8", 66.568, 26.3],
  ["M8", 68.568, 26.3],
  ["M8", 54.568, 25.26],
  ["M8", 56.568, 25.26],
  ["M8", 58.568, 25.26],
  ["M8", 60.568, 25.26],
  ["M8", 62.568, 25.26],
  ["M8", 64.568, 25.26],
  ["M8", 66.568, 25.26],
  ["M8", 68.568, 25.26],
  ["M8", 54.568, 24.22],
  ["M8", 56.568, 24.22],
  ["M8", 58.568, 24.22],
  ["M8", 60.568, 24.22],
  ["M8", 62.568, 24.22],
  ["M8", 64.568, 24.22],
  ["M8", 66.568, 24.22],
  ["M8", 68.568, 24.22],
  ["M8", 54.568, 23.18],
  ["M8", 56.568, 23.18],
  ["M8", 58.568, 23.18],
  ["M8", 60.568, 23.18],
  ["M8", 62.568, 23.18],
  ["M8", 64.568, 23.18],
  ["M8", 66.568, 23.18],
  ["M8", 68.568, 23.18],
  ["M8", 54.568, 22.14],
  ["M8", 56.568, 22.14],
  ["M8", 58.568, 22.14],
  ["M8", 60.568, 22.14],
  ["M8", 62.568, 22.14],
  ["M8", 64.568, 22.14],
  ["M8", 66.568, 22.14],
  ["M8", 68.568, 22.14],
  ["M8", 54.568, 21.1],
  ["M8", 56.568, 21.1],
  ["M8", 58.568, 21.1],
  ["M8", 60.568, 21.1],
  ["M8", 62.568, 21.1],
  ["M8", 64.568, 21.1],
  ["M8", 66.568, 21.1],
  ["M8", 68.568, 21.1],
  ["M8", 54.568, 20.06],
  ["M8", 56.568, 20.06],
  ["M8", 58.568, 20.06],
  ["M8", 60.568, 20.06],
  ["M8", 62.568, 20.06],
  ["M8", 64.568, 20.06],
  ["M8", 66.568, 20.06],
  ["M8", 68.568, 20.06],
  ["M8", 54.568, 19.02],
  ["M8", 56.568, 19.02],
  ["M8", 58.568, 19.02],
  ["M8", 60.568, 19.02],
  ["M8", 62.568, 19.02],
  ["M8", 64.568, 19.02],
  ["M8", 66.568, 19.02],
  ["M8", 68.568, 19.02],
  ["M8", 54.568, 17.98],
  ["M8", 56.568, 17.98],
  ["M8", 58.568, 17.98],
  ["M8", 60.568, 17.98],
  ["M8", 62.568, 17.98],
  ["M8", 64.568, 17.98],
  ["M8", 66.568, 17.98],
  ["M8", 68.568, 17.98],
  ["M8", 54.568, 16.94],
  ["M8", 56.568, 16.94],
  ["M8", 58.568, 16.94],
  ["M8", 60.568, 16.94],
  ["M8", 62.568, 16.94],
  ["M8", 64.568, 16.94],
  ["M8", 66.568, 16.94],
  ["M8", 68.568, 16.94],
  ["M8", 54.568, 15.9],
  ["M8", 56.568, 15.9],
  ["M8", 58.568, 15.9],
  ["M8", 60.568, 15.9],
  ["M8", 62.568, 15.9],
  ["M8", 64.568, 15.9],
  ["M8", 66.568, 15.9],
  ["M8", 68.568, 15.9],
  ["M8", 54.568, 14.86],
  ["M8", 56.568, 14.86],
  ["M8", 58.568, 14.86],
  ["M8", 60.568, 14.86],
  ["M8", 62.568, 14.86],
  ["M8", 64.568, 14.86],
  ["M8", 66.568, 14.86],
  ["M8", 68.568, 14.86],
  ["M8", 54.568, 13.82],
  ["M8", 56.568, 13.82],
  ["M8", 58.568, 13.82],
  ["M8", 60.568, 13.82],
  ["M8", 62.568, 13.82],
  ["M8", 64.568, 13.82],
  ["M8", 66.568, 13.82],
  ["M8", 68.568, 13.82],
  ["M8", 154.568, 29.42],
  ["M8", 156.568, 29.42],
  ["M8", 158.568, 29.42],
  ["M8", 160.568, 29.42],
  ["M8", 162.568, 29.42],
  ["M8", 164.568, 29.42],
  ["M8", 166.568, 29.42],
  ["M8", 168.568, 29.42],
  ["M8", 154.568, 28.38],
  ["M8", 156.568, 28.38],
  ["M8", 158.568, 28.38],
  ["M8", 160.568, 28.38],
  ["M8", 162.568, 28.38],
  ["M8", 164.568, 28.38],
  ["M8", 166.568, 28.38],
  ["M8", 168.568, 28.38],
  ["M8", 154.568, 27.34],
  ["M8", 156.568, 27.34],
  ["M8", 158.568, 27.34],
  ["M8", 160.568, 27.34],
  ["M8", 162.568, 27.34],
  ["M8", 164.568, 27.34],
  ["M8", 166.568, 27.34],
  ["M8", 168.568, 27.34],
  ["M8", 154.568, 26.3],
  ["M8", 156.568, 26.3],
  ["M8", 158.568, 26.3],
  ["M8", 160.568, 26.3],
  ["M8", 162.568, 26.3],
  ["M8", 164.568, 26.3],
  ["M8", 166.568, 26.3],
  ["M8", 168.568, 26.3],
  ["M8", 154.568, 25.26],
  ["M8", 156.568, 25.26],
  ["M8", 158.568, 25.26],
  ["M8", 160.568, 25.26],
  ["M8", 162.568, 25.26],
  ["M8", 164.568, 25.26],
  ["M8", 166.568, 25.26],
  ["M8", 168.568, 25.26],
  ["M8", 154.568, 24.22],
  ["M8", 156.568, 24.22],
  ["M8", 158.568, 24.22],
  ["M8", 160.568, 24.22],
  ["M8", 162.568, 24.22],
  ["M8", 164.568, 24.22],
  ["M8", 166.568, 24.22],
  ["M8", 168.568, 24.22],
  ["M8", 154.568, 23.18],
  ["M8", 156.568, 23.18],
  ["M8", 158.568, 23.18],
  ["M8", 160.568, 23.18],
  ["M8", 162.568, 23.18],
  ["M8", 164.568, 23.18],
  ["M8", 166.568, 23.18],
  ["M8", 168.568, 23.18],
  ["M8", 154.568, 22.14],
  ["M8", 156.568, 22.14],
  ["M8", 158.568, 22.14],
  ["M8", 160.568, 22.14],
  ["M8", 162.568, 22.14],
  ["M8", 164.568, 22.14],
  ["M8", 166.568, 22.14],
  ["M8", 168.568, 22.14],
  ["M8", 154.568, 21.1],
  ["M8", 156.568, 21.1],
  ["M8", 158.568, 21.1],
  ["M8", 160.568, 21.1],
  ["M8", 162.568, 21.1],
  ["M8", 164.568, 21.1],
  ["M8", 166.568, 21.1],
  ["M8", 168.568, 21.1],
  ["M8", 154.568, 20.06],
  ["M8", 156.568, 20.06],
  ["M8", 158.568, 20.06],
  ["M8", 160.568, 20.06],
  ["M8", 162.568, 20.06],
  ["M8", 164.568, 20.06],
  ["M8", 166.568, 20.06],
  ["M8", 168.568, 20.06],
  ["M8", 154.568, 19.02],
  ["M8", 156.568, 19.02],
  ["M8", 158.568, 19.02],
  ["M8", 160.568, 19.02],
  ["M8", 162.568, 19.02],
  ["M8", 164.568, 19.02],
  ["M8", 166.568, 19.02],
  ["M8", 168.568, 19.02],
  ["M8", 154.568, 17.98],
  ["M8", 156.568, 17.98],
  ["M8", 158.568, 17.98],
  ["M8", 160.568, 17.98],
  ["M8", 162.568, 17.98],
  ["M8", 164.568, 17.98],
  ["M8", 166.568, 17.98],
  ["M8", 168.568, 17.98],
  ["M8", 154.568, 16.94],
  ["M8", 156.568, 16.94],
  ["M8", 158.568, 16.94],
  ["M8", 160.568, 16.94],
  ["M8", 162.568, 16.94],
  ["M8", 164.568, 16.94],
  ["M8", 166.568, 16.94],
  ["M8", 168.568, 16.94],
  ["M8", 154.568, 15.9],
  ["M8", 156.568, 15.9],
  ["M8", 158.568, 15.9],
  ["M8", 160.568, 15.9],
  ["M8", 162.568, 15.9],
  ["M8", 164.568, 15.9],
  ["M8", 166.568, 15.9],
  ["M8", 168.568, 15.9],
  ["M8", 154.568, 14.86],
  ["M8", 156.568, 14.86],
  ["M8", 158.568, 14.86],
  ["M8", 160.568, 14.86],
  ["M8", 162.568, 14.86],
  ["M8", 164.568, 14.86],
  ["M8", 166.568, 14.86],
  ["M8", 168.568, 14.86],
  ["M8", 154.568, 13.82],
  ["M8", 156.568, 13.82],
  ["M8", 158.568, 13.82],
  ["M8", 160.568, 13.82],
  ["M8", 162.568, 13.82],
  ["M8", 164.568, 13.82],
  ["M8", 166.568, 13.82],
  ["M8", 168.568, 13.82],
  ["M8", 254.568, 29.42],
  ["M8", 254.568, 28.38],
  ["M8", 254.568, 27.34],
  ["M8", 254.568, 26.3],
  ["M8", 254.568, 25.26],
  ["M8", 254.568, 24.22],
  ["M8", 254.568, 23.18],
  ["M8", 254.568, 22.14],
  ["M8", 254.568, 21.1],
  ["M8", 254.568, 20.06],
  ["M8", 254.568, 19.02],
  ["M8", 254.568, 17.98],
  ["M8", 254.568, 16.94],
  ["M8", 254.568, 15.9],
  ["M8", 254.568, 14.86],
  ["M8", 254.568, 13.82],
]
