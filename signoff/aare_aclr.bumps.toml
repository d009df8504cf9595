# written by scripts/bumps.py from the top's grid: 11 x 7 bumps, pitch 50 um, 25 um pads, each fed at the crossings of its net's M9 and M8 straps under it
[power]
sources.VDD = [
  ["M9", 37.136, 33.588],
  ["M9", 37.136, 27.338],
  ["M9", 37.136, 21.088],
  ["M9", 37.136, 14.838],
  ["M9", 30.886, 33.588],
  ["M9", 30.886, 27.338],
  ["M9", 30.886, 21.088],
  ["M9", 30.886, 14.838],
  ["M9", 24.636, 33.588],
  ["M9", 24.636, 27.338],
  ["M9", 24.636, 21.088],
  ["M9", 24.636, 14.838],
  ["M9", 18.386, 33.588],
  ["M9", 18.386, 27.338],
  ["M9", 18.386, 21.088],
  ["M9", 18.386, 14.838],
  ["M9", 37.136, 133.588],
  ["M9", 37.136, 127.338],
  ["M9", 37.136, 121.088],
  ["M9", 37.136, 114.838],
  ["M9", 30.886, 133.588],
  ["M9", 30.886, 127.338],
  ["M9", 30.886, 121.088],
  ["M9", 30.886, 114.838],
  ["M9", 24.636, 133.588],
  ["M9", 24.636, 127.338],
  ["M9", 24.636, 121.088],
  ["M9", 24.636, 114.838],
  ["M9", 18.386, 133.588],
  ["M9", 18.386, 127.338],
  ["M9", 18.386, 121.088],
  ["M9", 18.386, 114.838],
  ["M9", 37.136, 233.588],
  ["M9", 37.136, 227.338],
  ["M9", 37.136, 221.088],
  ["M9", 37.136, 214.838],
  ["M9", 30.886, 233.588],
  ["M9", 30.886, 227.338],
  ["M9", 30.886, 221.088],
  ["M9", 30.886, 214.838],
  ["M9", 24.636, 233.588],
  ["M9", 24.636, 227.338],
  ["M9", 24.636, 221.088],
  ["M9", 24.636, 214.838],
  ["M9", 18.386, 233.588],
  ["M9", 18.386, 227.338],
  ["M9", 18.386, 221.088],
  ["M9", 18.386, 214.838],
  ["M9", 37.136, 333.588],
  ["M9", 37.136, 327.338],
  ["M9", 37.136, 321.088],
  ["M9", 37.136, 314.838],
  ["M9", 30.886, 333.588],
  ["M9", 30.886, 327.338],
  ["M9", 30.886, 321.088],
  ["M9", 30.886, 314.838],
  ["M9", 24.636, 333.588],
  ["M9", 24.636, 327.338],
  ["M9", 24.636, 321.088],
  ["M9", 24.636, 314.838],
  ["M9", 18.386, 333.588],
  ["M9", 18.386, 327.338],
  ["M9", 18.386, 321.088],
  ["M9", 18.386, 314.838],
  ["M9", 87.136, 83.588],
  ["M9", 87.136, 77.338],
  ["M9", 87.136, 71.088],
  ["M9", 87.136, 64.838],
  ["M9", 80.886, 83.588],
  ["M9", 80.886, 77.338],
  ["M9", 80.886, 71.088],
  ["M9", 80.886, 64.838],
  ["M9", 74.636, 83.588],
  ["M9", 74.636, 77.338],
  ["M9", 74.636, 71.088],
  ["M9", 74.636, 64.838],
  ["M9", 68.386, 83.588],
  ["M9", 68.386, 77.338],
  ["M9", 68.386, 71.088],
  ["M9", 68.386, 64.838],
  ["M9", 87.136, 183.588],
  ["M9", 87.136, 177.338],
  ["M9", 87.136, 171.088],
  ["M9", 87.136, 164.838],
  ["M9", 80.886, 183.588],
  ["M9", 80.886, 177.338],
  ["M9", 80.886, 171.088],
  ["M9", 80.886, 164.838],
  ["M9", 74.636, 183.588],
  ["M9", 74.636, 177.338],
  ["M9", 74.636, 171.088],
  ["M9", 74.636, 164.838],
  ["M9", 68.386, 183.588],
  ["M9", 68.386, 177.338],
  ["M9", 68.386, 171.088],
  ["M9", 68.386, 164.838],
  ["M9", 87.136, 283.588],
  ["M9", 87.136, 277.338],
  ["M9", 87.136, 271.088],
  ["M9", 87.136, 264.838],
  ["M9", 80.886, 283.588],
  ["M9", 80.886, 277.338],
  ["M9", 80.886, 271.088],
  ["M9", 80.886, 264.838],
  ["M9", 74.636, 283.588],
  ["M9", 74.636, 277.338],
  ["M9", 74.636, 271.088],
  ["M9", 74.636, 264.838],
  ["M9", 68.386, 283.588],
  ["M9", 68.386, 277.338],
  ["M9", 68.386, 271.088],
  ["M9", 68.386, 264.838],
  ["M9", 137.136, 33.588],
  ["M9", 137.136, 27.338],
  ["M9", 137.136, 21.088],
  ["M9", 137.136, 14.838],
  ["M9", 130.886, 33.588],
  ["M9", 130.886, 27.338],
  ["M9", 130.886, 21.088],
  ["M9", 130.886, 14.838],
  ["M9", 124.636, 33.588],
  ["M9", 124.636, 27.338],
  ["M9", 124.636, 21.088],
  ["M9", 124.636, 14.838],
  ["M9", 118.386, 33.588],
  ["M9", 118.386, 27.338],
  ["M9", 118.386, 21.088],
  ["M9", 118.386, 14.838],
  ["M9", 137.136, 133.588],
  ["M9", 137.136, 127.338],
  ["M9", 137.136, 121.088],
  ["M9", 137.136, 114.838],
  ["M9", 130.886, 133.588],
  ["M9", 130.886, 127.338],
  ["M9", 130.886, 121.088],
  ["M9", 130.886, 114.838],
  ["M9", 124.636, 133.588],
  ["M9", 124.636, 127.338],
  ["M9", 124.636, 121.088],
  ["M9", 124.636, 114.838],
  ["M9", 118.386, 133.588],
  ["M9", 118.386, 127.338],
  ["M9", 118.386, 121.088],
  ["M9", 118.386, 114.838],
  ["M9", 137.136, 233.588],
  ["M9", 137.136, 227.338],
  ["M9", 137.136, 221.088],
  ["M9", 137.136, 214.838],
  ["M9", 130.886, 233.588],
  ["M9", 130.886, 227.338],
  ["M9", 130.886, 221.088],
  ["M9", 130.886, 214.838],
  ["M9", 124.636, 233.588],
  ["M9", 124.636, 227.338],
  ["M9", 124.636, 221.088],
  ["M9", 124.636, 214.838],
  ["M9", 118.386, 233.588],
  ["M9", 118.386, 227.338],
  ["M9", 118.386, 221.088],
  ["M9", 118.386, 214.838],
  ["M9", 137.136, 333.588],
  ["M9", 137.136, 327.338],
  ["M9", 137.136, 321.088],
  ["M9", 137.136, 314.838],
  ["M9", 130.886, 333.588],
  ["M9", 130.886, 327.338],
  ["M9", 130.886, 321.088],
  ["M9", 130.886, 314.838],
  ["M9", 124.636, 333.588],
  ["M9", 124.636, 327.338],
  ["M9", 124.636, 321.088],
  ["M9", 124.636, 314.838],
  ["M9", 118.386, 333.588],
  ["M9", 118.386, 327.338],
  ["M9", 118.386, 321.088],
  ["M9", 118.386, 314.838],
  ["M9", 187.136, 83.588],
  ["M9", 187.136, 77.338],
  ["M9", 187.136, 71.088],
  ["M9", 187.136, 64.838],
  ["M9", 180.886, 83.588],
  ["M9", 180.886, 77.338],
  ["M9", 180.886, 71.088],
  ["M9", 180.886, 64.838],
  ["M9", 174.636, 83.588],
  ["M9", 174.636, 77.338],
  ["M9", 174.636, 71.088],
  ["M9", 174.636, 64.838],
  ["M9", 168.386, 83.588],
  ["M9", 168.386, 77.338],
  ["M9", 168.386, 71.088],
  ["M9", 168.386, 64.838],
  ["M9", 187.136, 183.588],
  ["M9", 187.136, 177.338],
  ["M9", 187.136, 171.088],
  ["M9", 187.136, 164.838],
  ["M9", 180.886, 183.588],
  ["M9", 180.886, 177.338],
  ["M9", 180.886, 171.088],
  ["M9", 180.886, 164.838],
  ["M9", 174.636, 183.588],
  ["M9", 174.636, 177.338],
  ["M9", 174.636, 171.088],
  ["M9", 174.636, 164.838],
  ["M9", 168.386, 183.588],
  ["M9", 168.386, 177.338],
  ["M9", 168.386, 171.088],
  ["M9", 168.386, 164.838],
  ["M9", 187.136, 283.588],
  ["M9", 187.136, 277.338],
  ["M9", 187.136, 271.088],
  ["M9", 187.136, 264.838],
  ["M9", 180.886, 283.588],
  ["M9", 180.886, 277.338],
  ["M9", 180.886, 271.088],
  ["M9", 180.886, 264.838],
  ["M9", 174.636, 283.588],
  ["M9", 174.636, 277.338],
  ["M9", 174.636, 271.088],
  ["M9", 174.636, 264.838],
  ["M9", 168.386, 283.588],
  ["M9", 168.386, 277.338],
  ["M9", 168.386, 271.088],
  ["M9", 168.386, 264.838],
  ["M9", 237.136, 33.588],
  ["M9", 237.136, 27.338],
  ["M9", 237.136, 21.088],
  ["M9", 237.136, 14.838],
  ["M9", 230.886, 33.588],
  ["M9", 230.886, 27.338],
  ["M9", 230.886, 21.088],
  ["M9", 230.886, 14.838],
  ["M9", 224.636, 33.588],
  ["M9", 224.636, 27.338],
  ["M9", 224.636, 21.088],
  ["M9", 224.636, 14.838],
  ["M9", 218.386, 33.588],
  ["M9", 218.386, 27.338],
  ["M9", 218.386, 21.088],
  ["M9", 218.386, 14.838],
  ["M9", 237.136, 133.588],
  ["M9", 237.136, 127.338],
  ["M9", 237.136, 121.088],
  ["M9", 237.136, 114.838],
  ["M9", 230.886, 133.588],
  ["M9", 230.886, 127.338],
  ["M9", 230.886, 121.088],
  ["M9", 230.886, 114.838],
  ["M9", 224.636, 133.588],
  ["M9", 224.636, 127.338],
  ["M9", 224.636, 121.088],
  ["M9", 224.636, 114.838],
  ["M9", 218.386, 133.588],
  ["M9", 218.386, 127.338],
  ["M9", 218.386, 121.088],
  ["M9", 218.386, 114.838],
  ["M9", 237.136, 233.588],
  ["M9", 237.136, 227.338],
  ["M9", 237.136, 221.088],
  ["M9", 237.136, 214.838],
  ["M9", 230.886, 233.588],
  ["M9", 230.886, 227.338],
  ["M9", 230.886, 221.088],
  ["M9", 230.886, 214.838],
  ["M9", 224.636, 233.588],
  ["M9", 224.636, 227.338],
  ["M9", 224.636, 221.088],
  ["M9", 224.636, 214.838],
  ["M9", 218.386, 233.588],
  ["M9", 218.386, 227.338],
  ["M9", 218.386, 221.088],
  ["M9", 218.386, 214.838],
  ["M9", 237.136, 333.588],
  ["M9", 237.136, 327.338],
  ["M9", 237.136, 321.088],
  ["M9", 237.136, 314.838],
  ["M9", 230.886, 333.588],
  ["M9", 230.886, 327.338],
  ["M9", 230.886, 321.088],
  ["M9", 230.886, 314.838],
  ["M9", 224.636, 333.588],
  ["M9", 224.636, 327.338],
  ["M9", 224.636, 321.088],
  ["M9", 224.636, 314.838],
  ["M9", 218.386, 333.588],
  ["M9", 218.386, 327.338],
  ["M9", 218.386, 321.088],
  ["M9", 218.386, 314.838],
  ["M9", 287.136, 83.588],
  ["M9", 287.136, 77.338],
  ["M9", 287.136, 71.088],
  ["M9", 287.136, 64.838],
  ["M9", 280.886, 83.588],
  ["M9", 280.886, 77.338],
  ["M9", 280.886, 71.088],
  ["M9", 280.886, 64.838],
  ["M9", 274.636, 83.588],
  ["M9", 274.636, 77.338],
  ["M9", 274.636, 71.088],
  ["M9", 274.636, 64.838],
  ["M9", 268.386, 83.588],
  ["M9", 268.386, 77.338],
  ["M9", 268.386, 71.088],
  ["M9", 268.386, 64.838],
  ["M9", 287.136, 183.588],
  ["M9", 287.136, 177.338],
  ["M9", 287.136, 171.088],
  ["M9", 287.136, 164.838],
  ["M9", 280.886, 183.588],
  ["M9", 280.886, 177.338],
  ["M9", 280.886, 171.088],
  ["M9", 280.886, 164.838],
  ["M9", 274.636, 183.588],
  ["M9", 274.636, 177.338],
  ["M9", 274.636, 171.088],
  ["M9", 274.636, 164.838],
  ["M9", 268.386, 183.588],
  ["M9", 268.386, 177.338],
  ["M9", 268.386, 171.088],
  ["M9", 268.386, 164.838],
  ["M9", 287.136, 283.588],
  ["M9", 287.136, 277.338],
  ["M9", 287.136, 271.088],
  ["M9", 287.136, 264.838],
  ["M9", 280.886, 283.588],
  ["M9", 280.886, 277.338],
  ["M9", 280.886, 271.088],
  ["M9", 280.886, 264.838],
  ["M9", 274.636, 283.588],
  ["M9", 274.636, 277.338],
  ["M9", 274.636, 271.088],
  ["M9", 274.636, 264.838],
  ["M9", 268.386, 283.588],
  ["M9", 268.386, 277.338],
  ["M9", 268.386, 271.088],
  ["M9", 268.386, 264.838],
  ["M9", 337.136, 33.588],
  ["M9", 337.136, 27.338],
  ["M9", 337.136, 21.088],
  ["M9", 337.136, 14.838],
  ["M9", 330.886, 33.588],
  ["M9", 330.886, 27.338],
  ["M9", 330.886, 21.088],
  ["M9", 330.886, 14.838],
  ["M9", 324.636, 33.588],
  ["M9", 324.636, 27.338],
  ["M9", 324.636, 21.088],
  ["M9", 324.636, 14.838],
  ["M9", 318.386, 33.588],
  ["M9", 318.386, 27.338],
  ["M9", 318.386, 21.088],
  ["M9", 318.386, 14.838],
  ["M9", 337.136, 133.588],
  ["M9", 337.136, 127.338],
  ["M9", 337.136, 121.088],
  ["M9", 337.136, 114.838],
  ["M9", 330.886, 133.588],
  ["M9", 330.886, 127.338],
  ["M9", 330.886, 121.088],
  ["M9", 330.886, 114.838],
  ["M9", 324.636, 133.588],
  ["M9", 324.636, 127.338],
  ["M9", 324.636, 121.088],
  ["M9", 324.636, 114.838],
  ["M9", 318.386, 133.588],
  ["M9", 318.386, 127.338],
  ["M9", 318.386, 121.088],
  ["M9", 318.386, 114.838],
  ["M9", 337.136, 233.588],
  ["M9", 337.136, 227.338],
  ["M9", 337.136, 221.088],
  ["M9", 337.136, 214.838],
  ["M9", 330.886, 233.588],
  ["M9", 330.886, 227.338],
  ["M9", 330.886, 221.088],
  ["M9", 330.886, 214.838],
  ["M9", 324.636, 233.588],
  ["M9", 324.636, 227.338],
  ["M9", 324.636, 221.088],
  ["M9", 324.636, 214.838],
  ["M9", 318.386, 233.588],
  ["M9", 318.386, 227.338],
  ["M9", 318.386, 221.088],
  ["M9", 318.386, 214.838],
  ["M9", 337.136, 333.588],
  ["M9", 337.136, 327.338],
  ["M9", 337.136, 321.088],
  ["M9", 337.136, 314.838],
  ["M9", 330.886, 333.588],
  ["M9", 330.886, 327.338],
  ["M9", 330.886, 321.088],
  ["M9", 330.886, 314.838],
  ["M9", 324.636, 333.588],
  ["M9", 324.636, 327.338],
  ["M9", 324.636, 321.088],
  ["M9", 324.636, 314.838],
  ["M9", 318.386, 333.588],
  ["M9", 318.386, 327.338],
  ["M9", 318.386, 321.088],
  ["M9", 318.386, 314.838],
  ["M9", 387.136, 83.588],
  ["M9", 387.136, 77.338],
  ["M9", 387.136, 71.088],
  ["M9", 387.136, 64.838],
  ["M9", 380.886, 83.588],
  ["M9", 380.886, 77.338],
  ["M9", 380.886, 71.088],
  ["M9", 380.886, 64.838],
  ["M9", 374.636, 83.588],
  ["M9", 374.636, 77.338],
  ["M9", 374.636, 71.088],
  ["M9", 374.636, 64.838],
  ["M9", 368.386, 83.588],
  ["M9", 368.386, 77.338],
  ["M9", 368.386, 71.088],
  ["M9", 368.386, 64.838],
  ["M9", 387.136, 183.588],
  ["M9", 387.136, 177.338],
  ["M9", 387.136, 171.088],
  ["M9", 387.136, 164.838],
  ["M9", 380.886, 183.588],
  ["M9", 380.886, 177.338],
  ["M9", 380.886, 171.088],
  ["M9", 380.886, 164.838],
  ["M9", 374.636, 183.588],
  ["M9", 374.636, 177.338],
  ["M9", 374.636, 171.088],
  ["M9", 374.636, 164.838],
  ["M9", 368.386, 183.588],
  ["M9", 368.386, 177.338],
  ["M9", 368.386, 171.088],
  ["M9", 368.386, 164.838],
  ["M9", 387.136, 283.588],
  ["M9", 387.136, 277.338],
  ["M9", 387.136, 271.088],
  ["M9", 387.136, 264.838],
  ["M9", 380.886, 283.588],
  ["M9", 380.886, 277.338],
  ["M9", 380.886, 271.088],
  ["M9", 380.886, 264.838],
  ["M9", 374.636, 283.588],
  ["M9", 374.636, 277.338],
  ["M9", 374.636, 271.088],
  ["M9", 374.636, 264.838],
  ["M9", 368.386, 283.588],
  ["M9", 368.386, 277.338],
  ["M9", 368.386, 271.088],
  ["M9", 368.386, 264.838],
  ["M9", 437.136, 33.588],
  ["M9", 437.136, 27.338],
  ["M9", 437.136, 21.088],
  ["M9", 437.136, 14.838],
  ["M9", 430.886, 33.588],
  ["M9", 430.886, 27.338],
  ["M9", 430.886, 21.088],
  ["M9", 430.886, 14.838],
  ["M9", 424.636, 33.588],
  ["M9", 424.636, 27.338],
  ["M9", 424.636, 21.088],
  ["M9", 424.636, 14.838],
  ["M9", 418.386, 33.588],
  ["M9", 418.386, 27.338],
  ["M9", 418.386, 21.088],
  ["M9", 418.386, 14.838],
  ["M9", 437.136, 133.588],
  ["M9", 437.136, 127.338],
  ["M9", 437.136, 121.088],
  ["M9", 437.136, 114.838],
  ["M9", 430.886, 133.588],
  ["M9", 430.886, 127.338],
  ["M9", 430.886, 121.088],
  ["M9", 430.886, 114.838],
  ["M9", 424.636, 133.588],
  ["M9", 424.636, 127.338],
  ["M9", 424.636, 121.088],
  ["M9", 424.636, 114.838],
  ["M9", 418.386, 133.588],
  ["M9", 418.386, 127.338],
  ["M9", 418.386, 121.088],
  ["M9", 418.386, 114.838],
  ["M9", 437.136, 233.588],
  ["M9", 437.136, 227.338],
  ["M9", 437.136, 221.088],
  ["M9", 437.136, 214.838],
  ["M9", 430.886, 233.588],
  ["M9", 430.886, 227.338],
  ["M9", 430.886, 221.088],
  ["M9", 430.886, 214.838],
  ["M9", 424.636, 233.588],
  ["M9", 424.636, 227.338],
  ["M9", 424.636, 221.088],
  ["M9", 424.636, 214.838],
  ["M9", 418.386, 233.588],
  ["M9", 418.386, 227.338],
  ["M9", 418.386, 221.088],
  ["M9", 418.386, 214.838],
  ["M9", 437.136, 333.588],
  ["M9", 437.136, 327.338],
  ["M9", 437.136, 321.088],
  ["M9", 437.136, 314.838],
  ["M9", 430.886, 333.588],
  ["M9", 430.886, 327.338],
  ["M9", 430.886, 321.088],
  ["M9", 430.886, 314.838],
  ["M9", 424.636, 333.588],
  ["M9", 424.636, 327.338],
  ["M9", 424.636, 321.088],
  ["M9", 424.636, 314.838],
  ["M9", 418.386, 333.588],
  ["M9", 418.386, 327.338],
  ["M9", 418.386, 321.088],
  ["M9", 418.386, 314.838],
  ["M9", 487.136, 83.588],
  ["M9", 487.136, 77.338],
  ["M9", 487.136, 71.088],
  ["M9", 487.136, 64.838],
  ["M9", 480.886, 83.588],
  ["M9", 480.886, 77.338],
  ["M9", 480.886, 71.088],
  ["M9", 480.886, 64.838],
  ["M9", 474.636, 83.588],
  ["M9", 474.636, 77.338],
  ["M9", 474.636, 71.088],
  ["M9", 474.636, 64.838],
  ["M9", 468.386, 83.588],
  ["M9", 468.386, 77.338],
  ["M9", 468.386, 71.088],
  ["M9", 468.386, 64.838],
  ["M9", 487.136, 183.588],
  ["M9", 487.136, 177.338],
  ["M9", 487.136, 171.088],
  ["M9", 487.136, 164.838],
  ["M9", 480.886, 183.588],
  ["M9", 480.886, 177.338],
  ["M9", 480.886, 171.088],
  ["M9", 480.886, 164.838],
  ["M9", 474.636, 183.588],
  ["M9", 474.636, 177.338],
  ["M9", 474.636, 171.088],
  ["M9", 474.636, 164.838],
  ["M9", 468.386, 183.588],
  ["M9", 468.386, 177.338],
  ["M9", 468.386, 171.088],
  ["M9", 468.386, 164.838],
  ["M9", 487.136, 283.588],
  ["M9", 487.136, 277.338],
  ["M9", 487.136, 271.088],
  ["M9", 487.136, 264.838],
  ["M9", 480.886, 283.588],
  ["M9", 480.886, 277.338],
  ["M9", 480.886, 271.088],
  ["M9", 480.886, 264.838],
  ["M9", 474.636, 283.588],
  ["M9", 474.636, 277.338],
  ["M9", 474.636, 271.088],
  ["M9", 474.636, 264.838],
  ["M9", 468.386, 283.588],
  ["M9", 468.386, 277.338],
  ["M9", 468.386, 271.088],
  ["M9", 468.386, 264.838],
  ["M9", 537.136, 33.588],
  ["M9", 537.136, 27.338],
  ["M9", 537.136, 21.088],
  ["M9", 537.136, 14.838],
  ["M9", 530.886, 33.588],
  ["M9", 530.886, 27.338],
  ["M9", 530.886, 21.088],
  ["M9", 530.886, 14.838],
  ["M9", 524.636, 33.588],
  ["M9", 524.636, 27.338],
  ["M9", 524.636, 21.088],
  ["M9", 524.636, 14.838],
  ["M9", 518.386, 33.588],
  ["M9", 518.386, 27.338],
  ["M9", 518.386, 21.088],
  ["M9", 518.386, 14.838],
  ["M9", 537.136, 133.588],
  ["M9", 537.136, 127.338],
  ["M9", 537.136, 121.088],
  ["M9", 537.136, 114.838],
  ["M9", 530.886, 133.588],
  ["M9", 530.886, 127.338],
  ["M9", 530.886, 121.088],
  ["M9", 530.886, 114.838],
  ["M9", 524.636, 133.588],
  ["M9", 524.636, 127.338],
  ["M9", 524.636, 121.088],
  ["M9", 524.636, 114.838],
  ["M9", 518.386, 133.588],
  ["M9", 518.386, 127.338],
  ["M9", 518.386, 121.088],
  ["M9", 518.386, 114.838],
  ["M9", 537.136, 233.588],
  ["M9", 537.136, 227.338],
  ["M9", 537.136, 221.088],
  ["M9", 537.136, 214.838],
  ["M9", 530.886, 233.588],
  ["M9", 530.886, 227.338],
  ["M9", 530.886, 221.088],
  ["M9", 530.886, 214.838],
  ["M9", 524.636, 233.588],
  ["M9", 524.636, 227.338],
  ["M9", 524.636, 221.088],
  ["M9", 524.636, 214.838],
  ["M9", 518.386, 233.588],
  ["M9", 518.386, 227.338],
  ["M9", 518.386, 221.088],
  ["M9", 518.386, 214.838],
  ["M9", 537.136, 333.588],
  ["M9", 537.136, 327.338],
  ["M9", 537.136, 321.088],
  ["M9", 537.136, 314.838],
  ["M9", 530.886, 333.588],
  ["M9", 530.886, 327.338],
  ["M9", 530.886, 321.088],
  ["M9", 530.886, 314.838],
  ["M9", 524.636, 333.588],
  ["M9", 524.636, 327.338],
  ["M9", 524.636, 321.088],
  ["M9", 524.636, 314.838],
  ["M9", 518.386, 333.588],
  ["M9", 518.386, 327.338],
  ["M9", 518.386, 321.088],
  ["M9", 518.386, 314.838],
]
sources.VSS = [
  ["M9", 40.262, 86.714],
  ["M9", 40.262, 80.464],
  ["M9", 40.262, 74.214],
  ["M9", 40.262, 67.964],
  ["M9", 34.012, 86.714],
  ["M9", 34.012, 80.464],
  ["M9", 34.012, 74.214],
  ["M9", 34.012, 67.964],
  ["M9", 27.762, 86.714],
  ["M9", 27.762, 80.464],
  ["M9", 27.762, 74.214],
  ["M9", 27.762, 67.964],
  ["M9", 21.512, 86.714],
  ["M9", 21.512, 80.464],
  ["M9", 21.512, 74.214],
  ["M9", 21.512, 67.964],
  ["M9", 40.262, 186.714],
  ["M9", 40.262, 180.464],
  ["M9", 40.262, 174.214],
  ["M9", 40.262, 167.964],
  ["M9", 34.012, 186.714],
  ["M9", 34.012, 180.464],
  ["M9", 34.012, 174.214],
  ["M9", 34.012, 167.964],
  ["M9", 27.762, 186.714],
  ["M9", 27.762, 180.464],
  ["M9", 27.762, 174.214],
  ["M9", 27.762, 167.964],
  ["M9", 21.512, 186.714],
  ["M9", 21.512, 180.464],
  ["M9", 21.512, 174.214],
  ["M9", 21.512, 167.964],
  ["M9", 40.262, 286.714],
  ["M9", 40.262, 280.464],
  ["M9", 40.262, 274.214],
  ["M9", 40.262, 267.964],
  ["M9", 34.012, 286.714],
  ["M9", 34.012, 280.464],
  ["M9", 34.012, 274.214],
  ["M9", 34.012, 267.964],
  ["M9", 27.762, 286.714],
  ["M9", 27.762, 280.464],
  ["M9", 27.762, 274.214],
  ["M9", 27.762, 267.964],
  ["M9", 21.512, 286.714],
  ["M9", 21.512, 280.464],
  ["M9", 21.512, 274.214],
  ["M9", 21.512, 267.964],
  ["M9", 90.262, 36.714],
  ["M9", 90.262, 30.464],
  ["M9", 90.262, 24.214],
  ["M9", 90.262, 17.964],
  ["M9", 84.012, 36.714],
  ["M9", 84.012, 30.464],
  ["M9", 84.012, 24.214],
  ["M9", 84.012, 17.964],
  ["M9", 77.762, 36.714],
  ["M9", 77.762, 30.464],
  ["M9", 77.762, 24.214],
  ["M9", 77.762, 17.964],
  ["M9", 71.512, 36.714],
  ["M9", 71.512, 30.464],
  ["M9", 71.512, 24.214],
  ["M9", 71.512, 17.964],
  ["M9", 90.262, 136.714],
  ["M9", 90.262, 130.464],
  ["M9", 90.262, 124.214],
  ["M9", 90.262, 117.964],
  ["M9", 84.012, 136.714],
  ["M9", 84.012, 130.464],
  ["M9", 84.012, 124.214],
  ["M9", 84.012, 117.964],
  ["M9", 77.762, 136.714],
  ["M9", 77.762, 130.464],
  ["M9", 77.762, 124.214],
  ["M9", 77.762, 117.964],
  ["M9", 71.512, 136.714],
  ["M9", 71.512, 130.464],
  ["M9", 71.512, 124.214],
  ["M9", 71.512, 117.964],
  ["M9", 90.262, 236.714],
  ["M9", 90.262, 230.464],
  ["M9", 90.262, 224.214],
  ["M9", 90.262, 217.964],
  ["M9", 84.012, 236.714],
  ["M9", 84.012, 230.464],
  ["M9", 84.012, 224.214],
  ["M9", 84.012, 217.964],
  ["M9", 77.762, 236.714],
  ["M9", 77.762, 230.464],
  ["M9", 77.762, 224.214],
  ["M9", 77.762, 217.964],
  ["M9", 71.512, 236.714],
  ["M9", 71.512, 230.464],
  ["M9", 71.512, 224.214],
  ["M9", 71.512, 217.964],
  ["M9", 90.262, 336.714],
  ["M9", 90.262, 330.464],
  ["M9", 90.262, 324.214],
  ["M9", 90.262, 317.964],
  ["M9", 84.012, 336.714],
  ["M9", 84.012, 330.464],
  ["M9", 84.012, 324.214],
  ["M9", 84.012, 317.964],
  ["M9", 77.762, 336.714],
  ["M9", 77.762, 330.464],
  ["M9", 77.762, 324.214],
  ["M9", 77.762, 317.964],
  ["M9", 71.512, 336.714],
  ["M9", 71.512, 330.464],
  ["M9", 71.512, 324.214],
  ["M9", 71.512, 317.964],
  ["M9", 140.262, 86.714],
  ["M9", 140.262, 80.464],
  ["M9", 140.262, 74.214],
  ["M9", 140.262, 67.964],
  ["M9", 134.012, 86.714],
  ["M9", 134.012, 80.464],
  ["M9", 134.012, 74.214],
  ["M9", 134.012, 67.964],
  ["M9", 127.762, 86.714],
  ["M9", 127.762, 80.464],
  ["M9", 127.762, 74.214],
  ["M9", 127.762, 67.964],
  ["M9", 121.512, 86.714],
  ["M9", 121.512, 80.464],
  ["M9", 121.512, 74.214],
  ["M9", 121.512, 67.964],
  ["M9", 140.262, 186.714],
  ["M9", 140.262, 180.464],
  ["M9", 140.262, 174.214],
  ["M9", 140.262, 167.964],
  ["M9", 134.012, 186.714],
  ["M9", 134.012, 180.464],
  ["M9", 134.012, 174.214],
  ["M9", 134.012, 167.964],
  ["M9", 127.762, 186.714],
  ["M9", 127.762, 180.464],
  ["M9", 127.762, 174.214],
  ["M9", 127.762, 167.964],
  ["M9", 121.512, 186.714],
  ["M9", 121.512, 180.464],
  ["M9", 121.512, 174.214],
  ["M9", 121.512, 167.964],
  ["M9", 140.262, 286.714],
  ["M9", 140.262, 280.464],
  ["M9", 140.262, 274.214],
  ["M9", 140.262, 267.964],
  ["M9", 134.012, 286.714],
  ["M9", 134.012, 280.464],
  ["M9", 134.012, 274.214],
  ["M9", 134.012, 267.964],
  ["M9", 127.762, 286.714],
  ["M9", 127.762, 280.464],
  ["M9", 127.762, 274.214],
  ["M9", 127.762, 267.964],
  ["M9", 121.512, 286.714],
  ["M9", 121.512, 280.464],
  ["M9", 121.512, 274.214],
  ["M9", 121.512, 267.964],
  ["M9", 190.262, 36.714],
  ["M9", 190.262, 30.464],
  ["M9", 190.262, 24.214],
  ["M9", 190.262, 17.964],
  ["M9", 184.012, 36.714],
  ["M9", 184.012, 30.464],
  ["M9", 184.012, 24.214],
  ["M9", 184.012, 17.964],
  ["M9", 177.762, 36.714],
  ["M9", 177.762, 30.464],
  ["M9", 177.762, 24.214],
  ["M9", 177.762, 17.964],
  ["M9", 171.512, 36.714],
  ["M9", 171.512, 30.464],
  ["M9", 171.512, 24.214],
  ["M9", 171.512, 17.964],
  ["M9", 190.262, 136.714],
  ["M9", 190.262, 130.464],
  ["M9", 190.262, 124.214],
  ["M9", 190.262, 117.964],
  ["M9", 184.012, 136.714],
  ["M9", 184.012, 130.464],
  ["M9", 184.012, 124.214],
  ["M9", 184.012, 117.964],
  ["M9", 177.762, 136.714],
  ["M9", 177.762, 130.464],
  ["M9", 177.762, 124.214],
  ["M9", 177.762, 117.964],
  ["M9", 171.512, 136.714],
  ["M9", 171.512, 130.464],
  ["M9", 171.512, 124.214],
  ["M9", 171.512, 117.964],
  ["M9", 190.262, 236.714],
  ["M9", 190.262, 230.464],
  ["M9", 190.262, 224.214],
  ["M9", 190.262, 217.964],
  ["M9", 184.012, 236.714],
  ["M9", 184.012, 230.464],
  ["M9", 184.012, 224.214],
  ["M9", 184.012, 217.964],
  ["M9", 177.762, 236.714],
  ["M9", 177.762, 230.464],
  ["M9", 177.762, 224.214],
  ["M9", 177.762, 217.964],
  ["M9", 171.512, 236.714],
  ["M9", 171.512, 230.464],
  ["M9", 171.512, 224.214],
  ["M9", 171.512, 217.964],
  ["M9", 190.262, 336.714],
  ["M9", 190.262, 330.464],
  ["M9", 190.262, 324.214],
  ["M9", 190.262, 317.964],
  ["M9", 184.012, 336.714],
  ["M9", 184.012, 330.464],
  ["M9", 184.012, 324.214],
  ["M9", 184.012, 317.964],
  ["M9", 177.762, 336.714],
  ["M9", 177.762, 330.464],
  ["M9", 177.762, 324.214],
  ["M9", 177.762, 317.964],
  ["M9", 171.512, 336.714],
  ["M9", 171.512, 330.464],
  ["M9", 171.512, 324.214],
  ["M9", 171.512, 317.964],
  ["M9", 240.262, 86.714],
  ["M9", 240.262, 80.464],
  ["M9", 240.262, 74.214],
  ["M9", 240.262, 67.964],
  ["M9", 234.012, 86.714],
  ["M9", 234.012, 80.464],
  ["M9", 234.012, 74.214],
  ["M9", 234.012, 67.964],
  ["M9", 227.762, 86.714],
  ["M9", 227.762, 80.464],
  ["M9", 227.762, 74.214],
  ["M9", 227.762, 67.964],
  ["M9", 221.512, 86.714],
  ["M9", 221.512, 80.464],
  ["M9", 221.512, 74.214],
  ["M9", 221.512, 67.964],
  ["M9", 240.262, 186.714],
  ["M9", 240.262, 180.464],
  ["M9", 240.262, 174.214],
  ["M9", 240.262, 167.964],
  ["M9", 234.012, 186.714],
  ["M9", 234.012, 180.464],
  ["M9", 234.012, 174.214],
  ["M9", 234.012, 167.964],
  ["M9", 227.762, 186.714],
  ["M9", 227.762, 180.464],
  ["M9", 227.762, 174.214],
  ["M9", 227.762, 167.964],
  ["M9", 221.512, 186.714],
  ["M9", 221.512, 180.464],
  ["M9", 221.512, 174.214],
  ["M9", 221.512, 167.964],
  ["M9", 240.262, 286.714],
  ["M9", 240.262, 280.464],
  ["M9", 240.262, 274.214],
  ["M9", 240.262, 267.964],
  ["M9", 234.012, 286.714],
  ["M9", 234.012, 280.464],
  ["M9", 234.012, 274.214],
  ["M9", 234.012, 267.964],
  ["M9", 227.762, 286.714],
  ["M9", 227.762, 280.464],
  ["M9", 227.762, 274.214],
  ["M9", 227.762, 267.964],
  ["M9", 221.512, 286.714],
  ["M9", 221.512, 280.464],
  ["M9", 221.512, 274.214],
  ["M9", 221.512, 267.964],
  ["M9", 290.262, 36.714],
  ["M9", 290.262, 30.464],
  ["M9", 290.262, 24.214],
  ["M9", 290.262, 17.964],
  ["M9", 284.012, 36.714],
  ["M9", 284.012, 30.464],
  ["M9", 284.012, 24.214],
  ["M9", 284.012, 17.964],
  ["M9", 277.762, 36.714],
  ["M9", 277.762, 30.464],
  ["M9", 277.762, 24.214],
  ["M9", 277.762, 17.964],
  ["M9", 271.512, 36.714],
  ["M9", 271.512, 30.464],
  ["M9", 271.512, 24.214],
  ["M9", 271.512, 17.964],
  ["M9", 290.262, 136.714],
  ["M9", 290.262, 130.464],
  ["M9", 290.262, 124.214],
  ["M9", 290.262, 117.964],
  ["M9", 284.012, 136.714],
  ["M9", 284.012, 130.464],
  ["M9", 284.012, 124.214],
  ["M9", 284.012, 117.964],
  ["M9", 277.762, 136.714],
  ["M9", 277.762, 130.464],
  ["M9", 277.762, 124.214],
  ["M9", 277.762, 117.964],
  ["M9", 271.512, 136.714],
  ["M9", 271.512, 130.464],
  ["M9", 271.512, 124.214],
  ["M9", 271.512, 117.964],
  ["M9", 290.262, 236.714],
  ["M9", 290.262, 230.464],
  ["M9", 290.262, 224.214],
  ["M9", 290.262, 217.964],
  ["M9", 284.012, 236.714],
  ["M9", 284.012, 230.464],
  ["M9", 284.012, 224.214],
  ["M9", 284.012, 217.964],
  ["M9", 277.762, 236.714],
  ["M9", 277.762, 230.464],
  ["M9", 277.762, 224.214],
  ["M9", 277.762, 217.964],
  ["M9", 271.512, 236.714],
  ["M9", 271.512, 230.464],
  ["M9", 271.512, 224.214],
  ["M9", 271.512, 217.964],
  ["M9", 290.262, 336.714],
  ["M9", 290.262, 330.464],
  ["M9", 290.262, 324.214],
  ["M9", 290.262, 317.964],
  ["M9", 284.012, 336.714],
  ["M9", 284.012, 330.464],
  ["M9", 284.012, 324.214],
  ["M9", 284.012, 317.964],
  ["M9", 277.762, 336.714],
  ["M9", 277.762, 330.464],
  ["M9", 277.762, 324.214],
  ["M9", 277.762, 317.964],
  ["M9", 271.512, 336.714],
  ["M9", 271.512, 330.464],
  ["M9", 271.512, 324.214],
  ["M9", 271.512, 317.964],
  ["M9", 340.262, 86.714],
  ["M9", 340.262, 80.464],
  ["M9", 340.262, 74.214],
  ["M9", 340.262, 67.964],
  ["M9", 334.012, 86.714],
  ["M9", 334.012, 80.464],
  ["M9", 334.012, 74.214],
  ["M9", 334.012, 67.964],
  ["M9", 327.762, 86.714],
  ["M9", 327.762, 80.464],
  ["M9", 327.762, 74.214],
  ["M9", 327.762, 67.964],
  ["M9", 321.512, 86.714],
  ["M9", 321.512, 80.464],
  ["M9", 321.512, 74.214],
  ["M9", 321.512, 67.964],
  ["M9", 340.262, 186.714],
  ["M9", 340.262, 180.464],
  ["M9", 340.262, 174.214],
  ["M9", 340.262, 167.964],
  ["M9", 334.012, 186.714],
  ["M9", 334.012, 180.464],
  ["M9", 334.012, 174.214],
  ["M9", 334.012, 167.964],
  ["M9", 327.762, 186.714],
  ["M9", 327.762, 180.464],
  ["M9", 327.762, 174.214],
  ["M9", 327.762, 167.964],
  ["M9", 321.512, 186.714],
  ["M9", 321.512, 180.464],
  ["M9", 321.512, 174.214],
  ["M9", 321.512, 167.964],
  ["M9", 340.262, 286.714],
  ["M9", 340.262, 280.464],
  ["M9", 340.262, 274.214],
  ["M9", 340.262, 267.964],
  ["M9", 334.012, 286.714],
  ["M9", 334.012, 280.464],
  ["M9", 334.012, 274.214],
  ["M9", 334.012, 267.964],
  ["M9", 327.762, 286.714],
  ["M9", 327.762, 280.464],
  ["M9", 327.762, 274.214],
  ["M9", 327.762, 267.964],
  ["M9", 321.512, 286.714],
  ["M9", 321.512, 280.464],
  ["M9", 321.512, 274.214],
  ["M9", 321.512, 267.964],
  ["M9", 390.262, 36.714],
  ["M9", 390.262, 30.464],
  ["M9", 390.262, 24.214],
  ["M9", 390.262, 17.964],
  ["M9", 384.012, 36.714],
  ["M9", 384.012, 30.464],
  ["M9", 384.012, 24.214],
  ["M9", 384.012, 17.964],
  ["M9", 377.762, 36.714],
  ["M9", 377.762, 30.464],
  ["M9", 377.762, 24.214],
  ["M9", 377.762, 17.964],
  ["M9", 371.512, 36.714],
  ["M9", 371.512, 30.464],
  ["M9", 371.512, 24.214],
  ["M9", 371.512, 17.964],
  ["M9", 390.262, 136.714],
  ["M9", 390.262, 130.464],
  ["M9", 390.262, 124.214],
  ["M9", 390.262, 117.964],
  ["M9", 384.012, 136.714],
  ["M9", 384.012, 130.464],
  ["M9", 384.012, 124.214],
  ["M9", 384.012, 117.964],
  ["M9", 377.762, 136.714],
  ["M9", 377.762, 130.464],
  ["M9", 377.762, 124.214],
  ["M9", 377.762, 117.964],
  ["M9", 371.512, 136.714],
  ["M9", 371.512, 130.464],
  ["M9", 371.512, 124.214],
  ["M9", 371.512, 117.964],
  ["M9", 390.262, 236.714],
  ["M9", 390.262, 230.464],
  ["M9", 390.262, 224.214],
  ["M9", 390.262, 217.964],
  ["M9", 384.012, 236.714],
  ["M9", 384.012, 230.464],
  ["M9", 384.012, 224.214],
  ["M9", 384.012, 217.964],
  ["M9", 377.762, 236.714],
  ["M9", 377.762, 230.464],
  ["M9", 377.762, 224.214],
  ["M9", 377.762, 217.964],
  ["M9", 371.512, 236.714],
  ["M9", 371.512, 230.464],
  ["M9", 371.512, 224.214],
  ["M9", 371.512, 217.964],
  ["M9", 390.262, 336.714],
  ["M9", 390.262, 330.464],
  ["M9", 390.262, 324.214],
  ["M9", 390.262, 317.964],
  ["M9", 384.012, 336.714],
  ["M9", 384.012, 330.464],
  ["M9", 384.012, 324.214],
  ["M9", 384.012, 317.964],
  ["M9", 377.762, 336.714],
  ["M9", 377.762, 330.464],
  ["M9", 377.762, 324.214],
  ["M9", 377.762, 317.964],
  ["M9", 371.512, 336.714],
  ["M9", 371.512, 330.464],
  ["M9", 371.512, 324.214],
  ["M9", 371.512, 317.964],
  ["M9", 440.262, 86.714],
  ["M9", 440.262, 80.464],
  ["M9", 440.262, 74.214],
  ["M9", 440.262, 67.964],
  ["M9", 434.012, 86.714],
  ["M9", 434.012, 80.464],
  ["M9", 434.012, 74.214],
  ["M9", 434.012, 67.964],
  ["M9", 427.762, 86.714],
  ["M9", 427.762, 80.464],
  ["M9", 427.762, 74.214],
  ["M9", 427.762, 67.964],
  ["M9", 421.512, 86.714],
  ["M9", 421.512, 80.464],
  ["M9", 421.512, 74.214],
  ["M9", 421.512, 67.964],
  ["M9", 440.262, 186.714],
  ["M9", 440.262, 180.464],
  ["M9", 440.262, 174.214],
  ["M9", 440.262, 167.964],
  ["M9", 434.012, 186.714],
  ["M9", 434.012, 180.464],
  ["M9", 434.012, 174.214],
  ["M9", 434.012, 167.964],
  ["M9", 427.762, 186.714],
  ["M9", 427.762, 180.464],
  ["M9", 427.762, 174.214],
  ["M9", 427.762, 167.964],
  ["M9", 421.512, 186.714],
  ["M9", 421.512, 180.464],
  ["M9", 421.512, 174.214],
  ["M9", 421.512, 167.964],
  ["M9", 440.262, 286.714],
  ["M9", 440.262, 280.464],
  ["M9", 440.262, 274.214],
  ["M9", 440.262, 267.964],
  ["M9", 434.012, 286.714],
  ["M9", 434.012, 280.464],
  ["M9", 434.012, 274.214],
  ["M9", 434.012, 267.964],
  ["M9", 427.762, 286.714],
  ["M9", 427.762, 280.464],
  ["M9", 427.762, 274.214],
  ["M9", 427.762, 267.964],
  ["M9", 421.512, 286.714],
  ["M9", 421.512, 280.464],
  ["M9", 421.512, 274.214],
  ["M9", 421.512, 267.964],
  ["M9", 490.262, 36.714],
  ["M9", 490.262, 30.464],
  ["M9", 490.262, 24.214],
  ["M9", 490.262, 17.964],
  ["M9", 484.012, 36.714],
  ["M9", 484.012, 30.464],
  ["M9", 484.012, 24.214],
  ["M9", 484.012, 17.964],
  ["M9", 477.762, 36.714],
  ["M9", 477.762, 30.464],
  ["M9", 477.762, 24.214],
  ["M9", 477.762, 17.964],
  ["M9", 471.512, 36.714],
  ["M9", 471.512, 30.464],
  ["M9", 471.512, 24.214],
  ["M9", 471.512, 17.964],
  ["M9", 490.262, 136.714],
  ["M9", 490.262, 130.464],
  ["M9", 490.262, 124.214],
  ["M9", 490.262, 117.964],
  ["M9", 484.012, 136.714],
  ["M9", 484.012, 130.464],
  ["M9", 484.012, 124.214],
  ["M9", 484.012, 117.964],
  ["M9", 477.762, 136.714],
  ["M9", 477.762, 130.464],
  ["M9", 477.762, 124.214],
  ["M9", 477.762, 117.964],
  ["M9", 471.512, 136.714],
  ["M9", 471.512, 130.464],
  ["M9", 471.512, 124.214],
  ["M9", 471.512, 117.964],
  ["M9", 490.262, 236.714],
  ["M9", 490.262, 230.464],
  ["M9", 490.262, 224.214],
  ["M9", 490.262, 217.964],
  ["M9", 484.012, 236.714],
  ["M9", 484.012, 230.464],
  ["M9", 484.012, 224.214],
  ["M9", 484.012, 217.964],
  ["M9", 477.762, 236.714],
  ["M9", 477.762, 230.464],
  ["M9", 477.762, 224.214],
  ["M9", 477.762, 217.964],
  ["M9", 471.512, 236.714],
  ["M9", 471.512, 230.464],
  ["M9", 471.512, 224.214],
  ["M9", 471.512, 217.964],
  ["M9", 490.262, 336.714],
  ["M9", 490.262, 330.464],
  ["M9", 490.262, 324.214],
  ["M9", 490.262, 317.964],
  ["M9", 484.012, 336.714],
  ["M9", 484.012, 330.464],
  ["M9", 484.012, 324.214],
  ["M9", 484.012, 317.964],
  ["M9", 477.762, 336.714],
  ["M9", 477.762, 330.464],
  ["M9", 477.762, 324.214],
  ["M9", 477.762, 317.964],
  ["M9", 471.512, 336.714],
  ["M9", 471.512, 330.464],
  ["M9", 471.512, 324.214],
  ["M9", 471.512, 317.964],
  ["M9", 540.262, 86.714],
  ["M9", 540.262, 80.464],
  ["M9", 540.262, 74.214],
  ["M9", 540.262, 67.964],
  ["M9", 534.012, 86.714],
  ["M9", 534.012, 80.464],
  ["M9", 534.012, 74.214],
  ["M9", 534.012, 67.964],
  ["M9", 527.762, 86.714],
  ["M9", 527.762, 80.464],
  ["M9", 527.762, 74.214],
  ["M9", 527.762, 67.964],
  ["M9", 521.512, 86.714],
  ["M9", 521.512, 80.464],
  ["M9", 521.512, 74.214],
  ["M9", 521.512, 67.964],
  ["M9", 540.262, 186.714],
  ["M9", 540.262, 180.464],
  ["M9", 540.262, 174.214],
  ["M9", 540.262, 167.964],
  ["M9", 534.012, 186.714],
  ["M9", 534.012, 180.464],
  ["M9", 534.012, 174.214],
  ["M9", 534.012, 167.964],
  ["M9", 527.762, 186.714],
  ["M9", 527.762, 180.464],
  ["M9", 527.762, 174.214],
  ["M9", 527.762, 167.964],
  ["M9", 521.512, 186.714],
  ["M9", 521.512, 180.464],
  ["M9", 521.512, 174.214],
  ["M9", 521.512, 167.964],
  ["M9", 540.262, 286.714],
  ["M9", 540.262, 280.464],
  ["M9", 540.262, 274.214],
  ["M9", 540.262, 267.964],
  ["M9", 534.012, 286.714],
  ["M9", 534.012, 280.464],
  ["M9", 534.012, 274.214],
  ["M9", 534.012, 267.964],
  ["M9", 527.762, 286.714],
  ["M9", 527.762, 280.464],
  ["M9", 527.762, 274.214],
  ["M9", 527.762, 267.964],
  ["M9", 521.512, 286.714],
  ["M9", 521.512, 280.464],
  ["M9", 521.512, 274.214],
  ["M9", 521.512, 267.964],
]
