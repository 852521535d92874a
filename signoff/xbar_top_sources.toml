# Written by flow/power/bump_map.py from the top grid; run it again after a grid change.
[power.sources]
VDD = [
  ["M9", 29.116, 50],
  ["M9", 28.076, 50],
  ["M9", 27.036, 50],
  ["M9", 25.996, 50],
  ["M9", 24.956, 50],
  ["M9", 23.916, 50],
  ["M9", 22.876, 50],
  ["M9", 21.836, 50],
  ["M9", 20.796, 50],
  ["M9", 19.756, 50],
  ["M9", 18.716, 50],
  ["M9", 17.676, 50],
  ["M9", 16.636, 50],
  ["M9", 15.596, 50],
  ["M9", 14.556, 50],
  ["M9", 128.956, 50],
  ["M9", 127.916, 50],
  ["M9", 126.876, 50],
  ["M9", 125.836, 50],
  ["M9", 124.796, 50],
  ["M9", 123.756, 50],
  ["M9", 122.716, 50],
  ["M9", 121.676, 50],
  ["M9", 120.636, 50],
  ["M9", 119.596, 50],
  ["M9", 118.556, 50],
  ["M9", 117.516, 50],
  ["M9", 116.476, 50],
  ["M9", 115.436, 50],
  ["M9", 114.396, 50],
  ["M9", 228.796, 50],
  ["M9", 227.756, 50],
  ["M9", 226.716, 50],
  ["M9", 225.676, 50],
  ["M9", 224.636, 50],
  ["M9", 223.596, 50],
  ["M9", 222.556, 50],
  ["M9", 221.516, 50],
  ["M9", 220.476, 50],
  ["M9", 219.436, 50],
  ["M9", 218.396, 50],
  ["M9", 217.356, 50],
  ["M9", 216.316, 50],
  ["M9", 215.276, 50],
  ["M9", 214.236, 50],
  ["M9", 328.636, 50],
  ["M9", 327.596, 50],
  ["M9", 326.556, 50],
  ["M9", 325.516, 50],
  ["M9", 324.476, 50],
  ["M9", 323.436, 50],
  ["M9", 322.396, 50],
  ["M9", 321.356, 50],
  ["M9", 320.316, 50],
  ["M9", 319.276, 50],
  ["M9", 318.236, 50],
  ["M9", 317.196, 50],
  ["M9", 316.156, 50],
  ["M9", 315.116, 50],
  ["M9", 314.076, 50],
  ["M9", 29.116, 100],
  ["M9", 28.076, 100],
  ["M9", 27.036, 100],
  ["M9", 25.996, 100],
  ["M9", 24.956, 100],
  ["M9", 23.916, 100],
  ["M9", 22.876, 100],
  ["M9", 21.836, 100],
  ["M9", 20.796, 100],
  ["M9", 19.756, 100],
  ["M9", 18.716, 100],
  ["M9", 17.676, 100],
  ["M9", 16.636, 100],
  ["M9", 15.596, 100],
  ["M9", 14.556, 100],
  ["M9", 128.956, 100],
  ["M9", 127.916, 100],
  ["M9", 126.876, 100],
  ["M9", 125.836, 100],
  ["M9", 124.796, 100],
  ["M9", 123.756, 100],
  ["M9", 122.716, 100],
  ["M9", 121.676, 100],
  ["M9", 120.636, 100],
  ["M9", 119.596, 100],
  ["M9", 118.556, 100],
  ["M9", 117.516, 100],
  ["M9", 116.476, 100],
  ["M9", 115.436, 100],
  ["M9", 114.396, 100],
  ["M9", 228.796, 100],
  ["M9", 227.756, 100],
  ["M9", 226.716, 100],
  ["M9", 225.676, 100],
  ["M9", 224.636, 100],
  ["M9", 223.596, 100],
  ["M9", 222.556, 100],
  ["M9", 221.516, 100],
  ["M9", 220.476, 100],
  ["M9", 219.436, 100],
  ["M9", 218.396, 100],
  ["M9", 217.356, 100],
  ["M9", 216.316, 100],
  ["M9", 215.276, 100],
  ["M9", 214.236, 100],
  ["M9", 328.636, 100],
  ["M9", 327.596, 100],
  ["M9", 326.556, 100],
  ["M9", 325.516, 100],
  ["M9", 324.476, 100],
  ["M9", 323.436, 100],
  ["M9", 322.396, 100],
  ["M9", 321.356, 100],
  ["M9", 320.316, 100],
  ["M9", 319.276, 100],
  ["M9", 318.236, 100],
  ["M9", 317.196, 100],
  ["M9", 316.156, 100],
  ["M9", 315.116, 100],
  ["M9", 314.076, 100],
  ["M9", 29.116, 150],
  ["M9", 28.076, 150],
  ["M9", 27.036, 150],
  ["M9", 25.996, 150],
  ["M9", 24.956, 150],
  ["M9", 23.916, 150],
  ["M9", 22.876, 150],
  ["M9", 21.836, 150],
  ["M9", 20.796, 150],
  ["M9", 19.756, 150],
  ["M9", 18.716, 150],
  ["M9", 17.676, 150],
  ["M9", 16.636, 150],
  ["M9", 15.596, 150],
  ["M9", 14.556, 150],
  ["M9", 128.956, 150],
  ["M9", 127.916, 150],
  ["M9", 126.876, 150],
  ["M9", 125.836, 150],
  ["M9", 124.796, 150],
  ["M9", 123.756, 150],
  ["M9", 122.716, 150],
  ["M9", 121.676, 150],
  ["M9", 120.636, 150],
  ["M9", 119.596, 150],
  ["M9", 118.556, 150],
  ["M9", 117.516, 150],
  ["M9", 116.476, 150],
  ["M9", 115.436, 150],
  ["M9", 114.396, 150],
  ["M9", 228.796, 150],
  ["M9", 227.756, 150],
  ["M9", 226.716, 150],
  ["M9", 225.676, 150],
  ["M9", 224.636, 150],
  ["M9", 223.596, 150],
  ["M9", 222.556, 150],
  ["M9", 221.516, 150],
  ["M9", 220.476, 150],
  ["M9", 219.436, 150],
  ["M9", 218.396, 150],
  ["M9", 217.356, 150],
  ["M9", 216.316, 150],
  ["M9", 215.276, 150],
  ["M9", 214.236, 150],
  ["M9", 328.636, 150],
  ["M9", 327.596, 150],
  ["M9", 326.556, 150],
  ["M9", 325.516, 150],
  ["M9", 324.476, 150],
  ["M9", 323.436, 150],
  ["M9", 322.396, 150],
  ["M9", 321.356, 150],
  ["M9", 320.316, 150],
  ["M9", 319.276, 150],
  ["M9", 318.236, 150],
  ["M9", 317.196, 150],
  ["M9", 316.156, 150],
  ["M9", 315.116, 150],
  ["M9", 314.076, 150],
  ["M9", 29.116, 200],
  ["M9", 28.076, 200],
  ["M9", 27.036, 200],
  ["M9", 25.996, 200],
  ["M9", 24.956, 200],
  ["M9", 23.916, 200],
  ["M9", 22.876, 200],
  ["M9", 21.836, 200],
  ["M9", 20.796, 200],
  ["M9", 19.756, 200],
  ["M9", 18.716, 200],
  ["M9", 17.676, 200],
  ["M9", 16.636, 200],
  ["M9", 15.596, 200],
  ["M9", 14.556, 200],
  ["M9", 128.956, 200],
  ["M9", 127.916, 200],
  ["M9", 126.876, 200],
  ["M9", 125.836, 200],
  ["M9", 124.796, 200],
  ["M9", 123.756, 200],
  ["M9", 122.716, 200],
  ["M9", 121.676, 200],
  ["M9", 120.636, 200],
  ["M9", 119.596, 200],
  ["M9", 118.556, 200],
  ["M9", 117.516, 200],
  ["M9", 116.476, 200],
  ["M9", 115.436, 200],
  ["M9", 114.396, 200],
  ["M9", 228.796, 200],
  ["M9", 227.756, 200],
  ["M9", 226.716, 200],
  ["M9", 225.676, 200],
  ["M9", 224.636, 200],
  ["M9", 223.596, 200],
  ["M9", 222.556, 200],
  ["M9", 221.516, 200],
  ["M9", 220.476, 200],
  ["M9", 219.436, 200],
  ["M9", 218.396, 200],
  ["M9", 217.356, 200],
  ["M9", 216.316, 200],
  ["M9", 215.276, 200],
  ["M9", 214.236, 200],
  ["M9", 328.636, 200],
  ["M9", 327.596, 200],
  ["M9", 326.556, 200],
  ["M9", 325.516, 200],
  ["M9", 324.476, 200],
  ["M9", 323.436, 200],
  ["M9", 322.396, 200],
  ["M9", 321.356, 200],
  ["M9", 320.316, 200],
  ["M9", 319.276, 200],
  ["M9", 318.236, 200],
  ["M9", 317.196, 200],
  ["M9", 316.156, 200],
  ["M9", 315.116, 200],
  ["M9", 314.076, 200],
]
VSS = [
  ["M9", 79.556, 50],
  ["M9", 78.516, 50],
  ["M9", 77.476, 50],
  ["M9", 76.436, 50],
  ["M9", 75.396, 50],
  ["M9", 74.356, 50],
  ["M9", 73.316, 50],
  ["M9", 72.276, 50],
  ["M9", 71.236, 50],
  ["M9", 70.196, 50],
  ["M9", 69.156, 50],
  ["M9", 68.116, 50],
  ["M9", 67.076, 50],
  ["M9", 66.036, 50],
  ["M9", 64.996, 50],
  ["M9", 63.956, 50],
  ["M9", 179.396, 50],
  ["M9", 178.356, 50],
  ["M9", 177.316, 50],
  ["M9", 176.276, 50],
  ["M9", 175.236, 50],
  ["M9", 174.196, 50],
  ["M9", 173.156, 50],
  ["M9", 172.116, 50],
  ["M9", 171.076, 50],
  ["M9", 170.036, 50],
  ["M9", 168.996, 50],
  ["M9", 167.956, 50],
  ["M9", 166.916, 50],
  ["M9", 165.876, 50],
  ["M9", 164.836, 50],
  ["M9", 163.796, 50],
  ["M9", 279.236, 50],
  ["M9", 278.196, 50],
  ["M9", 277.156, 50],
  ["M9", 276.116, 50],
  ["M9", 275.076, 50],
  ["M9", 274.036, 50],
  ["M9", 272.996, 50],
  ["M9", 271.956, 50],
  ["M9", 270.916, 50],
  ["M9", 269.876, 50],
  ["M9", 268.836, 50],
  ["M9", 267.796, 50],
  ["M9", 266.756, 50],
  ["M9", 265.716, 50],
  ["M9", 264.676, 50],
  ["M9", 263.636, 50],
  ["M9", 379.076, 50],
  ["M9", 378.036, 50],
  ["M9", 376.996, 50],
  ["M9", 375.956, 50],
  ["M9", 374.916, 50],
  ["M9", 373.876, 50],
  ["M9", 372.836, 50],
  ["M9", 371.796, 50],
  ["M9", 370.756, 50],
  ["M9", 369.716, 50],
  ["M9", 368.676, 50],
  ["M9", 367.636, 50],
  ["M9", 366.596, 50],
  ["M9", 365.556, 50],
  ["M9", 364.516, 50],
  ["M9", 79.556, 100],
  ["M9", 78.516, 100],
  ["M9", 77.476, 100],
  ["M9", 76.436, 100],
  ["M9", 75.396, 100],
  ["M9", 74.356, 100],
  ["M9", 73.316, 100],
  ["M9", 72.276, 100],
  ["M9", 71.236, 100],
  ["M9", 70.196, 100],
  ["M9", 69.156, 100],
  ["M9", 68.116, 100],
  ["M9", 67.076, 100],
  ["M9", 66.036, 100],
  ["M9", 64.996, 100],
  ["M9", 63.956, 100],
  ["M9", 179.396, 100],
  ["M9", 178.356, 100],
  ["M9", 177.316, 100],
  ["M9", 176.276, 100],
  ["M9", 175.236, 100],
  ["M9", 174.196, 100],
  ["M9", 173.156, 100],
  ["M9", 172.116, 100],
  ["M9", 171.076, 100],
  ["M9", 170.036, 100],
  ["M9", 168.996, 100],
  ["M9", 167.956, 100],
  ["M9", 166.916, 100],
  ["M9", 165.876, 100],
  ["M9", 164.836, 100],
  ["M9", 163.796, 100],
  ["M9", 279.236, 100],
  ["M9", 278.196, 100],
  ["M9", 277.156, 100],
  ["M9", 276.116, 100],
  ["M9", 275.076, 100],
  ["M9", 274.036, 100],
  ["M9", 272.996, 100],
  ["M9", 271.956, 100],
  ["M9", 270.916, 100],
  ["M9", 269.876, 100],
  ["M9", 268.836, 100],
  ["M9", 267.796, 100],
  ["M9", 266.756, 100],
  ["M9", 265.716, 100],
  ["M9", 264.676, 100],
  ["M9", 263.636, 100],
  ["M9", 379.076, 100],
  ["M9", 378.036, 100],
  ["M9", 376.996, 100],
  ["M9", 375.956, 100],
  ["M9", 374.916, 100],
  ["M9", 373.876, 100],
  ["M9", 372.836, 100],
  ["M9", 371.796, 100],
  ["M9", 370.756, 100],
  ["M9", 369.716, 100],
  ["M9", 368.676, 100],
  ["M9", 367.636, 100],
  ["M9", 366.596, 100],
  ["M9", 365.556, 100],
  ["M9", 364.516, 100],
  ["M9", 79.556, 150],
  ["M9", 78.516, 150],
  ["M9", 77.476, 150],
  ["M9", 76.436, 150],
  ["M9", 75.396, 150],
  ["M9", 74.356, 150],
  ["M9", 73.316, 150],
  ["M9", 72.276, 150],
  ["M9", 71.236, 150],
  ["M9", 70.196, 150],
  ["M9", 69.156, 150],
  ["M9", 68.116, 150],
  ["M9", 67.076, 150],
  ["M9", 66.036, 150],
  ["M9", 64.996, 150],
  ["M9", 63.956, 150],
  ["M9", 179.396, 150],
  ["M9", 178.356, 150],
  ["M9", 177.316, 150],
  ["M9", 176.276, 150],
  ["M9", 175.236, 150],
  ["M9", 174.196, 150],
  ["M9", 173.156, 150],
  ["M9", 172.116, 150],
  ["M9", 171.076, 150],
  ["M9", 170.036, 150],
  ["M9", 168.996, 150],
  ["M9", 167.956, 150],
  ["M9", 166.916, 150],
  ["M9", 165.876, 150],
  ["M9", 164.836, 150],
  ["M9", 163.796, 150],
  ["M9", 279.236, 150],
  ["M9", 278.196, 150],
  ["M9", 277.156, 150],
  ["M9", 276.116, 150],
  ["M9", 275.076, 150],
  ["M9", 274.036, 150],
  ["M9", 272.996, 150],
  ["M9", 271.956, 150],
  ["M9", 270.916, 150],
  ["M9", 269.876, 150],
  ["M9", 268.836, 150],
  ["M9", 267.796, 150],
  ["M9", 266.756, 150],
  ["M9", 265.716, 150],
  ["M9", 264.676, 150],
  ["M9", 263.636, 150],
  ["M9", 379.076, 150],
  ["M9", 378.036, 150],
  ["M9", 376.996, 150],
  ["M9", 375.956, 150],
  ["M9", 374.916, 150],
  ["M9", 373.876, 150],
  ["M9", 372.836, 150],
  ["M9", 371.796, 150],
  ["M9", 370.756, 150],
  ["M9", 369.716, 150],
  ["M9", 368.676, 150],
  ["M9", 367.636, 150],
  ["M9", 366.596, 150],
  ["M9", 365.556, 150],
  ["M9", 364.516, 150],
  ["M9", 79.556, 200],
  ["M9", 78.516, 200],
  ["M9", 77.476, 200],
  ["M9", 76.436, 200],
  ["M9", 75.396, 200],
  ["M9", 74.356, 200],
  ["M9", 73.316, 200],
  ["M9", 72.276, 200],
  ["M9", 71.236, 200],
  ["M9", 70.196, 200],
  ["M9", 69.156, 200],
  ["M9", 68.116, 200],
  ["M9", 67.076, 200],
  ["M9", 66.036, 200],
  ["M9", 64.996, 200],
  ["M9", 63.956, 200],
  ["M9", 179.396, 200],
  ["M9", 178.356, 200],
  ["M9", 177.316, 200],
  ["M9", 176.276, 200],
  ["M9", 175.236, 200],
  ["M9", 174.196, 200],
  ["M9", 173.156, 200],
  ["M9", 172.116, 200],
  ["M9", 171.076, 200],
  ["M9", 170.036, 200],
  ["M9", 168.996, 200],
  ["M9", 167.956, 200],
  ["M9", 166.916, 200],
  ["M9", 165.876, 200],
  ["M9", 164.836, 200],
  ["M9", 163.796, 200],
  ["M9", 279.236, 200],
  ["M9", 278.196, 200],
  ["M9", 277.156, 200],
  ["M9", 276.116, 200],
  ["M9", 275.076, 200],
  ["M9", 274.036, 200],
  ["M9", 272.996, 200],
  ["M9", 271.956, 200],
  ["M9", 270.916, 200],
  ["M9", 269.876, 200],
  ["M9", 268.836, 200],
  ["M9", 267.796, 200],
  ["M9", 266.756, 200],
  ["M9", 265.716, 200],
  ["M9", 264.676, 200],
  ["M9", 263.636, 200],
  ["M9", 379.076, 200],
  ["M9", 378.036, 200],
  ["M9", 376.996, 200],
  ["M9", 375.956, 200],
  ["M9", 374.916, 200],
  ["M9", 373.876, 200],
  ["M9", 372.836, 200],
  ["M9", 371.796, 200],
  ["M9", 370.756, 200],
  ["M9", 369.716, 200],
  ["M9", 368.676, 200],
  ["M9", 367.636, 200],
  ["M9", 366.596, 200],
  ["M9", 365.556, 200],
  ["M9", 364.516, 200],
]
