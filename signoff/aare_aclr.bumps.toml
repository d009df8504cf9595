# written by scripts/bumps.py from the top's grid: 10 x 7 bumps, pitch 50 um
[power]
sources.VDD = [
  ["M9", 34.784, 6.816],
  ["M9", 34.784, 10.816],
  ["M9", 34.784, 14.816],
  ["M9", 34.784, 18.816],
  ["M9", 34.784, 106.816],
  ["M9", 34.784, 110.816],
  ["M9", 34.784, 114.816],
  ["M9", 34.784, 118.816],
  ["M9", 34.784, 206.816],
  ["M9", 34.784, 210.816],
  ["M9", 34.784, 214.816],
  ["M9", 34.784, 218.816],
  ["M9", 34.784, 306.816],
  ["M9", 34.784, 310.816],
  ["M9", 34.784, 314.816],
  ["M9", 34.784, 318.816],
  ["M9", 84.784, 56.816],
  ["M9", 84.784, 60.816],
  ["M9", 84.784, 64.816],
  ["M9", 84.784, 68.816],
  ["M9", 84.784, 156.816],
  ["M9", 84.784, 160.816],
  ["M9", 84.784, 164.816],
  ["M9", 84.784, 168.816],
  ["M9", 84.784, 256.816],
  ["M9", 84.784, 260.816],
  ["M9", 84.784, 264.816],
  ["M9", 84.784, 268.816],
  ["M9", 134.784, 6.816],
  ["M9", 134.784, 10.816],
  ["M9", 134.784, 14.816],
  ["M9", 134.784, 18.816],
  ["M9", 134.784, 106.816],
  ["M9", 134.784, 110.816],
  ["M9", 134.784, 114.816],
  ["M9", 134.784, 118.816],
  ["M9", 134.784, 206.816],
  ["M9", 134.784, 210.816],
  ["M9", 134.784, 214.816],
  ["M9", 134.784, 218.816],
  ["M9", 134.784, 306.816],
  ["M9", 134.784, 310.816],
  ["M9", 134.784, 314.816],
  ["M9", 134.784, 318.816],
  ["M9", 184.784, 56.816],
  ["M9", 184.784, 60.816],
  ["M9", 184.784, 64.816],
  ["M9", 184.784, 68.816],
  ["M9", 184.784, 156.816],
  ["M9", 184.784, 160.816],
  ["M9", 184.784, 164.816],
  ["M9", 184.784, 168.816],
  ["M9", 184.784, 256.816],
  ["M9", 184.784, 260.816],
  ["M9", 184.784, 264.816],
  ["M9", 184.784, 268.816],
  ["M9", 234.784, 6.816],
  ["M9", 234.784, 10.816],
  ["M9", 234.784, 14.816],
  ["M9", 234.784, 18.816],
  ["M9", 234.784, 106.816],
  ["M9", 234.784, 110.816],
  ["M9", 234.784, 114.816],
  ["M9", 234.784, 118.816],
  ["M9", 234.784, 206.816],
  ["M9", 234.784, 210.816],
  ["M9", 234.784, 214.816],
  ["M9", 234.784, 218.816],
  ["M9", 234.784, 306.816],
  ["M9", 234.784, 310.816],
  ["M9", 234.784, 314.816],
  ["M9", 234.784, 318.816],
  ["M9", 284.784, 56.816],
  ["M9", 284.784, 60.816],
  ["M9", 284.784, 64.816],
  ["M9", 284.784, 68.816],
  ["M9", 284.784, 156.816],
  ["M9", 284.784, 160.816],
  ["M9", 284.784, 164.816],
  ["M9", 284.784, 168.816],
  ["M9", 284.784, 256.816],
  ["M9", 284.784, 260.816],
  ["M9", 284.784, 264.816],
  ["M9", 284.784, 268.816],
  ["M9", 334.784, 6.816],
  ["M9", 334.784, 10.816],
  ["M9", 334.784, 14.816],
  ["M9", 334.784, 18.816],
  ["M9", 334.784, 106.816],
  ["M9", 334.784, 110.816],
  ["M9", 334.784, 114.816],
  ["M9", 334.784, 118.816],
  ["M9", 334.784, 206.816],
  ["M9", 334.784, 210.816],
  ["M9", 334.784, 214.816],
  ["M9", 334.784, 218.816],
  ["M9", 334.784, 306.816],
  ["M9", 334.784, 310.816],
  ["M9", 334.784, 314.816],
  ["M9", 334.784, 318.816],
  ["M9", 384.784, 56.816],
  ["M9", 384.784, 60.816],
  ["M9", 384.784, 64.816],
  ["M9", 384.784, 68.816],
  ["M9", 384.784, 156.816],
  ["M9", 384.784, 160.816],
  ["M9", 384.784, 164.816],
  ["M9", 384.784, 168.816],
  ["M9", 384.784, 256.816],
  ["M9", 384.784, 260.816],
  ["M9", 384.784, 264.816],
  ["M9", 384.784, 268.816],
  ["M9", 434.784, 6.816],
  ["M9", 434.784, 10.816],
  ["M9", 434.784, 14.816],
  ["M9", 434.784, 18.816],
  ["M9", 434.784, 106.816],
  ["M9", 434.784, 110.816],
  ["M9", 434.784, 114.816],
  ["M9", 434.784, 118.816],
  ["M9", 434.784, 206.816],
  ["M9", 434.784, 210.816],
  ["M9", 434.784, 214.816],
  ["M9", 434.784, 218.816],
  ["M9", 434.784, 306.816],
  ["M9", 434.784, 310.816],
  ["M9", 434.784, 314.816],
  ["M9", 434.784, 318.816],
  ["M9", 484.784, 56.816],
  ["M9", 484.784, 60.816],
  ["M9", 484.784, 64.816],
  ["M9", 484.784, 68.816],
  ["M9", 484.784, 156.816],
  ["M9", 484.784, 160.816],
  ["M9", 484.784, 164.816],
  ["M9", 484.784, 168.816],
  ["M9", 484.784, 256.816],
  ["M9", 484.784, 260.816],
  ["M9", 484.784, 264.816],
  ["M9", 484.784, 268.816],
]
sources.VSS = [
  ["M9", 29.784, 56.816],
  ["M9", 29.784, 60.816],
  ["M9", 29.784, 64.816],
  ["M9", 29.784, 68.816],
  ["M9", 29.784, 156.816],
  ["M9", 29.784, 160.816],
  ["M9", 29.784, 164.816],
  ["M9", 29.784, 168.816],
  ["M9", 29.784, 256.816],
  ["M9", 29.784, 260.816],
  ["M9", 29.784, 264.816],
  ["M9", 29.784, 268.816],
  ["M9", 79.784, 6.816],
  ["M9", 79.784, 10.816],
  ["M9", 79.784, 14.816],
  ["M9", 79.784, 18.816],
  ["M9", 79.784, 106.816],
  ["M9", 79.784, 110.816],
  ["M9", 79.784, 114.816],
  ["M9", 79.784, 118.816],
  ["M9", 79.784, 206.816],
  ["M9", 79.784, 210.816],
  ["M9", 79.784, 214.816],
  ["M9", 79.784, 218.816],
  ["M9", 79.784, 306.816],
  ["M9", 79.784, 310.816],
  ["M9", 79.784, 314.816],
  ["M9", 79.784, 318.816],
  ["M9", 129.784, 56.816],
  ["M9", 129.784, 60.816],
  ["M9", 129.784, 64.816],
  ["M9", 129.784, 68.816],
  ["M9", 129.784, 156.816],
  ["M9", 129.784, 160.816],
  ["M9", 129.784, 164.816],
  ["M9", 129.784, 168.816],
  ["M9", 129.784, 256.816],
  ["M9", 129.784, 260.816],
  ["M9", 129.784, 264.816],
  ["M9", 129.784, 268.816],
  ["M9", 179.784, 6.816],
  ["M9", 179.784, 10.816],
  ["M9", 179.784, 14.816],
  ["M9", 179.784, 18.816],
  ["M9", 179.784, 106.816],
  ["M9", 179.784, 110.816],
  ["M9", 179.784, 114.816],
  ["M9", 179.784, 118.816],
  ["M9", 179.784, 206.816],
  ["M9", 179.784, 210.816],
  ["M9", 179.784, 214.816],
  ["M9", 179.784, 218.816],
  ["M9", 179.784, 306.816],
  ["M9", 179.784, 310.816],
  ["M9", 179.784, 314.816],
  ["M9", 179.784, 318.816],
  ["M9", 229.784, 56.816],
  ["M9", 229.784, 60.816],
  ["M9", 229.784, 64.816],
  ["M9", 229.784, 68.816],
  ["M9", 229.784, 156.816],
  ["M9", 229.784, 160.816],
  ["M9", 229.784, 164.816],
  ["M9", 229.784, 168.816],
  ["M9", 229.784, 256.816],
  ["M9", 229.784, 260.816],
  ["M9", 229.784, 264.816],
  ["M9", 229.784, 268.816],
  ["M9", 279.784, 6.816],
  ["M9", 279.784, 10.816],
  ["M9", 279.784, 14.816],
  ["M9", 279.784, 18.816],
  ["M9", 279.784, 106.816],
  ["M9", 279.784, 110.816],
  ["M9", 279.784, 114.816],
  ["M9", 279.784, 118.816],
  ["M9", 279.784, 206.816],
  ["M9", 279.784, 210.816],
  ["M9", 279.784, 214.816],
  ["M9", 279.784, 218.816],
  ["M9", 279.784, 306.816],
  ["M9", 279.784, 310.816],
  ["M9", 279.784, 314.816],
  ["M9", 279.784, 318.816],
  ["M9", 329.784, 56.816],
  ["M9", 329.784, 60.816],
  ["M9", 329.784, 64.816],
  ["M9", 329.784, 68.816],
  ["M9", 329.784, 156.816],
  ["M9", 329.784, 160.816],
  ["M9", 329.784, 164.816],
  ["M9", 329.784, 168.816],
  ["M9", 329.784, 256.816],
  ["M9", 329.784, 260.816],
  ["M9", 329.784, 264.816],
  ["M9", 329.784, 268.816],
  ["M9", 379.784, 6.816],
  ["M9", 379.784, 10.816],
  ["M9", 379.784, 14.816],
  ["M9", 379.784, 18.816],
  ["M9", 379.784, 106.816],
  ["M9", 379.784, 110.816],
  ["M9", 379.784, 114.816],
  ["M9", 379.784, 118.816],
  ["M9", 379.784, 206.816],
  ["M9", 379.784, 210.816],
  ["M9", 379.784, 214.816],
  ["M9", 379.784, 218.816],
  ["M9", 379.784, 306.816],
  ["M9", 379.784, 310.816],
  ["M9", 379.784, 314.816],
  ["M9", 379.784, 318.816],
  ["M9", 429.784, 56.816],
  ["M9", 429.784, 60.816],
  ["M9", 429.784, 64.816],
  ["M9", 429.784, 68.816],
  ["M9", 429.784, 156.816],
  ["M9", 429.784, 160.816],
  ["M9", 429.784, 164.816],
  ["M9", 429.784, 168.816],
  ["M9", 429.784, 256.816],
  ["M9", 429.784, 260.816],
  ["M9", 429.784, 264.816],
  ["M9", 429.784, 268.816],
  ["M9", 479.784, 6.816],
  ["M9", 479.784, 10.816],
  ["M9", 479.784, 14.816],
  ["M9", 479.784, 18.816],
  ["M9", 479.784, 106.816],
  ["M9", 479.784, 110.816],
  ["M9", 479.784, 114.816],
  ["M9", 479.784, 118.816],
  ["M9", 479.784, 206.816],
  ["M9", 479.784, 210.816],
  ["M9", 479.784, 214.816],
  ["M9", 479.784, 218.816],
  ["M9", 479.784, 306.816],
  ["M9", 479.784, 310.816],
  ["M9", 479.784, 314.816],
  ["M9", 479.784, 318.816],
]
