# written by scripts/bumps.py from the top's grid: 11 x 7 bumps, pitch 50 um
[power]
sources.VDD = [
  ["M9", 25.768, 19.776],
  ["M9", 25.768, 23.776],
  ["M9", 25.768, 27.776],
  ["M9", 25.768, 31.776],
  ["M9", 25.768, 119.776],
  ["M9", 25.768, 123.776],
  ["M9", 25.768, 127.776],
  ["M9", 25.768, 131.776],
  ["M9", 25.768, 219.776],
  ["M9", 25.768, 223.776],
  ["M9", 25.768, 227.776],
  ["M9", 25.768, 231.776],
  ["M9", 25.768, 319.776],
  ["M9", 25.768, 323.776],
  ["M9", 25.768, 327.776],
  ["M9", 25.768, 331.776],
  ["M9", 75.768, 69.776],
  ["M9", 75.768, 73.776],
  ["M9", 75.768, 77.776],
  ["M9", 75.768, 81.776],
  ["M9", 75.768, 169.776],
  ["M9", 75.768, 173.776],
  ["M9", 75.768, 177.776],
  ["M9", 75.768, 181.776],
  ["M9", 75.768, 269.776],
  ["M9", 75.768, 273.776],
  ["M9", 75.768, 277.776],
  ["M9", 75.768, 281.776],
  ["M9", 125.768, 19.776],
  ["M9", 125.768, 23.776],
  ["M9", 125.768, 27.776],
  ["M9", 125.768, 31.776],
  ["M9", 125.768, 119.776],
  ["M9", 125.768, 123.776],
  ["M9", 125.768, 127.776],
  ["M9", 125.768, 131.776],
  ["M9", 125.768, 219.776],
  ["M9", 125.768, 223.776],
  ["M9", 125.768, 227.776],
  ["M9", 125.768, 231.776],
  ["M9", 125.768, 319.776],
  ["M9", 125.768, 323.776],
  ["M9", 125.768, 327.776],
  ["M9", 125.768, 331.776],
  ["M9", 175.768, 69.776],
  ["M9", 175.768, 73.776],
  ["M9", 175.768, 77.776],
  ["M9", 175.768, 81.776],
  ["M9", 175.768, 169.776],
  ["M9", 175.768, 173.776],
  ["M9", 175.768, 177.776],
  ["M9", 175.768, 181.776],
  ["M9", 175.768, 269.776],
  ["M9", 175.768, 273.776],
  ["M9", 175.768, 277.776],
  ["M9", 175.768, 281.776],
  ["M9", 225.768, 19.776],
  ["M9", 225.768, 23.776],
  ["M9", 225.768, 27.776],
  ["M9", 225.768, 31.776],
  ["M9", 225.768, 119.776],
  ["M9", 225.768, 123.776],
  ["M9", 225.768, 127.776],
  ["M9", 225.768, 131.776],
  ["M9", 225.768, 219.776],
  ["M9", 225.768, 223.776],
  ["M9", 225.768, 227.776],
  ["M9", 225.768, 231.776],
  ["M9", 225.768, 319.776],
  ["M9", 225.768, 323.776],
  ["M9", 225.768, 327.776],
  ["M9", 225.768, 331.776],
  ["M9", 275.768, 69.776],
  ["M9", 275.768, 73.776],
  ["M9", 275.768, 77.776],
  ["M9", 275.768, 81.776],
  ["M9", 275.768, 169.776],
  ["M9", 275.768, 173.776],
  ["M9", 275.768, 177.776],
  ["M9", 275.768, 181.776],
  ["M9", 275.768, 269.776],
  ["M9", 275.768, 273.776],
  ["M9", 275.768, 277.776],
  ["M9", 275.768, 281.776],
  ["M9", 325.768, 19.776],
  ["M9", 325.768, 23.776],
  ["M9", 325.768, 27.776],
  ["M9", 325.768, 31.776],
  ["M9", 325.768, 119.776],
  ["M9", 325.768, 123.776],
  ["M9", 325.768, 127.776],
  ["M9", 325.768, 131.776],
  ["M9", 325.768, 219.776],
  ["M9", 325.768, 223.776],
  ["M9", 325.768, 227.776],
  ["M9", 325.768, 231.776],
  ["M9", 325.768, 319.776],
  ["M9", 325.768, 323.776],
  ["M9", 325.768, 327.776],
  ["M9", 325.768, 331.776],
  ["M9", 375.768, 69.776],
  ["M9", 375.768, 73.776],
  ["M9", 375.768, 77.776],
  ["M9", 375.768, 81.776],
  ["M9", 375.768, 169.776],
  ["M9", 375.768, 173.776],
  ["M9", 375.768, 177.776],
  ["M9", 375.768, 181.776],
  ["M9", 375.768, 269.776],
  ["M9", 375.768, 273.776],
  ["M9", 375.768, 277.776],
  ["M9", 375.768, 281.776],
  ["M9", 425.768, 19.776],
  ["M9", 425.768, 23.776],
  ["M9", 425.768, 27.776],
  ["M9", 425.768, 31.776],
  ["M9", 425.768, 119.776],
  ["M9", 425.768, 123.776],
  ["M9", 425.768, 127.776],
  ["M9", 425.768, 131.776],
  ["M9", 425.768, 219.776],
  ["M9", 425.768, 223.776],
  ["M9", 425.768, 227.776],
  ["M9", 425.768, 231.776],
  ["M9", 425.768, 319.776],
  ["M9", 425.768, 323.776],
  ["M9", 425.768, 327.776],
  ["M9", 425.768, 331.776],
  ["M9", 475.768, 69.776],
  ["M9", 475.768, 73.776],
  ["M9", 475.768, 77.776],
  ["M9", 475.768, 81.776],
  ["M9", 475.768, 169.776],
  ["M9", 475.768, 173.776],
  ["M9", 475.768, 177.776],
  ["M9", 475.768, 181.776],
  ["M9", 475.768, 269.776],
  ["M9", 475.768, 273.776],
  ["M9", 475.768, 277.776],
  ["M9", 475.768, 281.776],
  ["M9", 525.768, 19.776],
  ["M9", 525.768, 23.776],
  ["M9", 525.768, 27.776],
  ["M9", 525.768, 31.776],
  ["M9", 525.768, 119.776],
  ["M9", 525.768, 123.776],
  ["M9", 525.768, 127.776],
  ["M9", 525.768, 131.776],
  ["M9", 525.768, 219.776],
  ["M9", 525.768, 223.776],
  ["M9", 525.768, 227.776],
  ["M9", 525.768, 231.776],
  ["M9", 525.768, 319.776],
  ["M9", 525.768, 323.776],
  ["M9", 525.768, 327.776],
  ["M9", 525.768, 331.776],
]
sources.VSS = [
  ["M9", 20.768, 69.776],
  ["M9", 20.768, 73.776],
  ["M9", 20.768, 77.776],
  ["M9", 20.768, 81.776],
  ["M9", 20.768, 169.776],
  ["M9", 20.768, 173.776],
  ["M9", 20.768, 177.776],
  ["M9", 20.768, 181.776],
  ["M9", 20.768, 269.776],
  ["M9", 20.768, 273.776],
  ["M9", 20.768, 277.776],
  ["M9", 20.768, 281.776],
  ["M9", 70.768, 19.776],
  ["M9", 70.768, 23.776],
  ["M9", 70.768, 27.776],
  ["M9", 70.768, 31.776],
  ["M9", 70.768, 119.776],
  ["M9", 70.768, 123.776],
  ["M9", 70.768, 127.776],
  ["M9", 70.768, 131.776],
  ["M9", 70.768, 219.776],
  ["M9", 70.768, 223.776],
  ["M9", 70.768, 227.776],
  ["M9", 70.768, 231.776],
  ["M9", 70.768, 319.776],
  ["M9", 70.768, 323.776],
  ["M9", 70.768, 327.776],
  ["M9", 70.768, 331.776],
  ["M9", 120.768, 69.776],
  ["M9", 120.768, 73.776],
  ["M9", 120.768, 77.776],
  ["M9", 120.768, 81.776],
  ["M9", 120.768, 169.776],
  ["M9", 120.768, 173.776],
  ["M9", 120.768, 177.776],
  ["M9", 120.768, 181.776],
  ["M9", 120.768, 269.776],
  ["M9", 120.768, 273.776],
  ["M9", 120.768, 277.776],
  ["M9", 120.768, 281.776],
  ["M9", 170.768, 19.776],
  ["M9", 170.768, 23.776],
  ["M9", 170.768, 27.776],
  ["M9", 170.768, 31.776],
  ["M9", 170.768, 119.776],
  ["M9", 170.768, 123.776],
  ["M9", 170.768, 127.776],
  ["M9", 170.768, 131.776],
  ["M9", 170.768, 219.776],
  ["M9", 170.768, 223.776],
  ["M9", 170.768, 227.776],
  ["M9", 170.768, 231.776],
  ["M9", 170.768, 319.776],
  ["M9", 170.768, 323.776],
  ["M9", 170.768, 327.776],
  ["M9", 170.768, 331.776],
  ["M9", 220.768, 69.776],
  ["M9", 220.768, 73.776],
  ["M9", 220.768, 77.776],
  ["M9", 220.768, 81.776],
  ["M9", 220.768, 169.776],
  ["M9", 220.768, 173.776],
  ["M9", 220.768, 177.776],
  ["M9", 220.768, 181.776],
  ["M9", 220.768, 269.776],
  ["M9", 220.768, 273.776],
  ["M9", 220.768, 277.776],
  ["M9", 220.768, 281.776],
  ["M9", 270.768, 19.776],
  ["M9", 270.768, 23.776],
  ["M9", 270.768, 27.776],
  ["M9", 270.768, 31.776],
  ["M9", 270.768, 119.776],
  ["M9", 270.768, 123.776],
  ["M9", 270.768, 127.776],
  ["M9", 270.768, 131.776],
  ["M9", 270.768, 219.776],
  ["M9", 270.768, 223.776],
  ["M9", 270.768, 227.776],
  ["M9", 270.768, 231.776],
  ["M9", 270.768, 319.776],
  ["M9", 270.768, 323.776],
  ["M9", 270.768, 327.776],
  ["M9", 270.768, 331.776],
  ["M9", 320.768, 69.776],
  ["M9", 320.768, 73.776],
  ["M9", 320.768, 77.776],
  ["M9", 320.768, 81.776],
  ["M9", 320.768, 169.776],
  ["M9", 320.768, 173.776],
  ["M9", 320.768, 177.776],
  ["M9", 320.768, 181.776],
  ["M9", 320.768, 269.776],
  ["M9", 320.768, 273.776],
  ["M9", 320.768, 277.776],
  ["M9", 320.768, 281.776],
  ["M9", 370.768, 19.776],
  ["M9", 370.768, 23.776],
  ["M9", 370.768, 27.776],
  ["M9", 370.768, 31.776],
  ["M9", 370.768, 119.776],
  ["M9", 370.768, 123.776],
  ["M9", 370.768, 127.776],
  ["M9", 370.768, 131.776],
  ["M9", 370.768, 219.776],
  ["M9", 370.768, 223.776],
  ["M9", 370.768, 227.776],
  ["M9", 370.768, 231.776],
  ["M9", 370.768, 319.776],
  ["M9", 370.768, 323.776],
  ["M9", 370.768, 327.776],
  ["M9", 370.768, 331.776],
  ["M9", 420.768, 69.776],
  ["M9", 420.768, 73.776],
  ["M9", 420.768, 77.776],
  ["M9", 420.768, 81.776],
  ["M9", 420.768, 169.776],
  ["M9", 420.768, 173.776],
  ["M9", 420.768, 177.776],
  ["M9", 420.768, 181.776],
  ["M9", 420.768, 269.776],
  ["M9", 420.768, 273.776],
  ["M9", 420.768, 277.776],
  ["M9", 420.768, 281.776],
  ["M9", 470.768, 19.776],
  ["M9", 470.768, 23.776],
  ["M9", 470.768, 27.776],
  ["M9", 470.768, 31.776],
  ["M9", 470.768, 119.776],
  ["M9", 470.768, 123.776],
  ["M9", 470.768, 127.776],
  ["M9", 470.768, 131.776],
  ["M9", 470.768, 219.776],
  ["M9", 470.768, 223.776],
  ["M9", 470.768, 227.776],
  ["M9", 470.768, 231.776],
  ["M9", 470.768, 319.776],
  ["M9", 470.768, 323.776],
  ["M9", 470.768, 327.776],
  ["M9", 470.768, 331.776],
  ["M9", 520.768, 69.776],
  ["M9", 520.768, 73.776],
  ["M9", 520.768, 77.776],
  ["M9", 520.768, 81.776],
  ["M9", 520.768, 169.776],
  ["M9", 520.768, 173.776],
  ["M9", 520.768, 177.776],
  ["M9", 520.768, 181.776],
  ["M9", 520.768, 269.776],
  ["M9", 520.768, 273.776],
  ["M9", 520.768, 277.776],
  ["M9", 520.768, 281.776],
]
