# written by scripts/bumps.py from the top's grid: 12 x 7 bumps, pitch 50 um
[power]
sources.VDD = [
  ["M9", 20.640, 28.416],
  ["M9", 20.640, 32.416],
  ["M9", 20.640, 36.416],
  ["M9", 20.640, 40.416],
  ["M9", 20.640, 128.416],
  ["M9", 20.640, 132.416],
  ["M9", 20.640, 136.416],
  ["M9", 20.640, 140.416],
  ["M9", 20.640, 228.416],
  ["M9", 20.640, 232.416],
  ["M9", 20.640, 236.416],
  ["M9", 20.640, 240.416],
  ["M9", 20.640, 328.416],
  ["M9", 20.640, 332.416],
  ["M9", 20.640, 336.416],
  ["M9", 20.640, 340.416],
  ["M9", 70.640, 78.416],
  ["M9", 70.640, 82.416],
  ["M9", 70.640, 86.416],
  ["M9", 70.640, 90.416],
  ["M9", 70.640, 178.416],
  ["M9", 70.640, 182.416],
  ["M9", 70.640, 186.416],
  ["M9", 70.640, 190.416],
  ["M9", 70.640, 278.416],
  ["M9", 70.640, 282.416],
  ["M9", 70.640, 286.416],
  ["M9", 70.640, 290.416],
  ["M9", 120.640, 28.416],
  ["M9", 120.640, 32.416],
  ["M9", 120.640, 36.416],
  ["M9", 120.640, 40.416],
  ["M9", 120.640, 128.416],
  ["M9", 120.640, 132.416],
  ["M9", 120.640, 136.416],
  ["M9", 120.640, 140.416],
  ["M9", 120.640, 228.416],
  ["M9", 120.640, 232.416],
  ["M9", 120.640, 236.416],
  ["M9", 120.640, 240.416],
  ["M9", 120.640, 328.416],
  ["M9", 120.640, 332.416],
  ["M9", 120.640, 336.416],
  ["M9", 120.640, 340.416],
  ["M9", 170.640, 78.416],
  ["M9", 170.640, 82.416],
  ["M9", 170.640, 86.416],
  ["M9", 170.640, 90.416],
  ["M9", 170.640, 178.416],
  ["M9", 170.640, 182.416],
  ["M9", 170.640, 186.416],
  ["M9", 170.640, 190.416],
  ["M9", 170.640, 278.416],
  ["M9", 170.640, 282.416],
  ["M9", 170.640, 286.416],
  ["M9", 170.640, 290.416],
  ["M9", 220.640, 28.416],
  ["M9", 220.640, 32.416],
  ["M9", 220.640, 36.416],
  ["M9", 220.640, 40.416],
  ["M9", 220.640, 128.416],
  ["M9", 220.640, 132.416],
  ["M9", 220.640, 136.416],
  ["M9", 220.640, 140.416],
  ["M9", 220.640, 228.416],
  ["M9", 220.640, 232.416],
  ["M9", 220.640, 236.416],
  ["M9", 220.640, 240.416],
  ["M9", 220.640, 328.416],
  ["M9", 220.640, 332.416],
  ["M9", 220.640, 336.416],
  ["M9", 220.640, 340.416],
  ["M9", 270.640, 78.416],
  ["M9", 270.640, 82.416],
  ["M9", 270.640, 86.416],
  ["M9", 270.640, 90.416],
  ["M9", 270.640, 178.416],
  ["M9", 270.640, 182.416],
  ["M9", 270.640, 186.416],
  ["M9", 270.640, 190.416],
  ["M9", 270.640, 278.416],
  ["M9", 270.640, 282.416],
  ["M9", 270.640, 286.416],
  ["M9", 270.640, 290.416],
  ["M9", 320.640, 28.416],
  ["M9", 320.640, 32.416],
  ["M9", 320.640, 36.416],
  ["M9", 320.640, 40.416],
  ["M9", 320.640, 128.416],
  ["M9", 320.640, 132.416],
  ["M9", 320.640, 136.416],
  ["M9", 320.640, 140.416],
  ["M9", 320.640, 228.416],
  ["M9", 320.640, 232.416],
  ["M9", 320.640, 236.416],
  ["M9", 320.640, 240.416],
  ["M9", 320.640, 328.416],
  ["M9", 320.640, 332.416],
  ["M9", 320.640, 336.416],
  ["M9", 320.640, 340.416],
  ["M9", 370.640, 78.416],
  ["M9", 370.640, 82.416],
  ["M9", 370.640, 86.416],
  ["M9", 370.640, 90.416],
  ["M9", 370.640, 178.416],
  ["M9", 370.640, 182.416],
  ["M9", 370.640, 186.416],
  ["M9", 370.640, 190.416],
  ["M9", 370.640, 278.416],
  ["M9", 370.640, 282.416],
  ["M9", 370.640, 286.416],
  ["M9", 370.640, 290.416],
  ["M9", 420.640, 28.416],
  ["M9", 420.640, 32.416],
  ["M9", 420.640, 36.416],
  ["M9", 420.640, 40.416],
  ["M9", 420.640, 128.416],
  ["M9", 420.640, 132.416],
  ["M9", 420.640, 136.416],
  ["M9", 420.640, 140.416],
  ["M9", 420.640, 228.416],
  ["M9", 420.640, 232.416],
  ["M9", 420.640, 236.416],
  ["M9", 420.640, 240.416],
  ["M9", 420.640, 328.416],
  ["M9", 420.640, 332.416],
  ["M9", 420.640, 336.416],
  ["M9", 420.640, 340.416],
  ["M9", 470.640, 78.416],
  ["M9", 470.640, 82.416],
  ["M9", 470.640, 86.416],
  ["M9", 470.640, 90.416],
  ["M9", 470.640, 178.416],
  ["M9", 470.640, 182.416],
  ["M9", 470.640, 186.416],
  ["M9", 470.640, 190.416],
  ["M9", 470.640, 278.416],
  ["M9", 470.640, 282.416],
  ["M9", 470.640, 286.416],
  ["M9", 470.640, 290.416],
  ["M9", 520.640, 28.416],
  ["M9", 520.640, 32.416],
  ["M9", 520.640, 36.416],
  ["M9", 520.640, 40.416],
  ["M9", 520.640, 128.416],
  ["M9", 520.640, 132.416],
  ["M9", 520.640, 136.416],
  ["M9", 520.640, 140.416],
  ["M9", 520.640, 228.416],
  ["M9", 520.640, 232.416],
  ["M9", 520.640, 236.416],
  ["M9", 520.640, 240.416],
  ["M9", 520.640, 328.416],
  ["M9", 520.640, 332.416],
  ["M9", 520.640, 336.416],
  ["M9", 520.640, 340.416],
  ["M9", 570.640, 78.416],
  ["M9", 570.640, 82.416],
  ["M9", 570.640, 86.416],
  ["M9", 570.640, 90.416],
  ["M9", 570.640, 178.416],
  ["M9", 570.640, 182.416],
  ["M9", 570.640, 186.416],
  ["M9", 570.640, 190.416],
  ["M9", 570.640, 278.416],
  ["M9", 570.640, 282.416],
  ["M9", 570.640, 286.416],
  ["M9", 570.640, 290.416],
]
sources.VSS = [
  ["M9", 15.640, 78.416],
  ["M9", 15.640, 82.416],
  ["M9", 15.640, 86.416],
  ["M9", 15.640, 90.416],
  ["M9", 15.640, 178.416],
  ["M9", 15.640, 182.416],
  ["M9", 15.640, 186.416],
  ["M9", 15.640, 190.416],
  ["M9", 15.640, 278.416],
  ["M9", 15.640, 282.416],
  ["M9", 15.640, 286.416],
  ["M9", 15.640, 290.416],
  ["M9", 65.640, 28.416],
  ["M9", 65.640, 32.416],
  ["M9", 65.640, 36.416],
  ["M9", 65.640, 40.416],
  ["M9", 65.640, 128.416],
  ["M9", 65.640, 132.416],
  ["M9", 65.640, 136.416],
  ["M9", 65.640, 140.416],
  ["M9", 65.640, 228.416],
  ["M9", 65.640, 232.416],
  ["M9", 65.640, 236.416],
  ["M9", 65.640, 240.416],
  ["M9", 65.640, 328.416],
  ["M9", 65.640, 332.416],
  ["M9", 65.640, 336.416],
  ["M9", 65.640, 340.416],
  ["M9", 115.640, 78.416],
  ["M9", 115.640, 82.416],
  ["M9", 115.640, 86.416],
  ["M9", 115.640, 90.416],
  ["M9", 115.640, 178.416],
  ["M9", 115.640, 182.416],
  ["M9", 115.640, 186.416],
  ["M9", 115.640, 190.416],
  ["M9", 115.640, 278.416],
  ["M9", 115.640, 282.416],
  ["M9", 115.640, 286.416],
  ["M9", 115.640, 290.416],
  ["M9", 165.640, 28.416],
  ["M9", 165.640, 32.416],
  ["M9", 165.640, 36.416],
  ["M9", 165.640, 40.416],
  ["M9", 165.640, 128.416],
  ["M9", 165.640, 132.416],
  ["M9", 165.640, 136.416],
  ["M9", 165.640, 140.416],
  ["M9", 165.640, 228.416],
  ["M9", 165.640, 232.416],
  ["M9", 165.640, 236.416],
  ["M9", 165.640, 240.416],
  ["M9", 165.640, 328.416],
  ["M9", 165.640, 332.416],
  ["M9", 165.640, 336.416],
  ["M9", 165.640, 340.416],
  ["M9", 215.640, 78.416],
  ["M9", 215.640, 82.416],
  ["M9", 215.640, 86.416],
  ["M9", 215.640, 90.416],
  ["M9", 215.640, 178.416],
  ["M9", 215.640, 182.416],
  ["M9", 215.640, 186.416],
  ["M9", 215.640, 190.416],
  ["M9", 215.640, 278.416],
  ["M9", 215.640, 282.416],
  ["M9", 215.640, 286.416],
  ["M9", 215.640, 290.416],
  ["M9", 265.640, 28.416],
  ["M9", 265.640, 32.416],
  ["M9", 265.640, 36.416],
  ["M9", 265.640, 40.416],
  ["M9", 265.640, 128.416],
  ["M9", 265.640, 132.416],
  ["M9", 265.640, 136.416],
  ["M9", 265.640, 140.416],
  ["M9", 265.640, 228.416],
  ["M9", 265.640, 232.416],
  ["M9", 265.640, 236.416],
  ["M9", 265.640, 240.416],
  ["M9", 265.640, 328.416],
  ["M9", 265.640, 332.416],
  ["M9", 265.640, 336.416],
  ["M9", 265.640, 340.416],
  ["M9", 315.640, 78.416],
  ["M9", 315.640, 82.416],
  ["M9", 315.640, 86.416],
  ["M9", 315.640, 90.416],
  ["M9", 315.640, 178.416],
  ["M9", 315.640, 182.416],
  ["M9", 315.640, 186.416],
  ["M9", 315.640, 190.416],
  ["M9", 315.640, 278.416],
  ["M9", 315.640, 282.416],
  ["M9", 315.640, 286.416],
  ["M9", 315.640, 290.416],
  ["M9", 365.640, 28.416],
  ["M9", 365.640, 32.416],
  ["M9", 365.640, 36.416],
  ["M9", 365.640, 40.416],
  ["M9", 365.640, 128.416],
  ["M9", 365.640, 132.416],
  ["M9", 365.640, 136.416],
  ["M9", 365.640, 140.416],
  ["M9", 365.640, 228.416],
  ["M9", 365.640, 232.416],
  ["M9", 365.640, 236.416],
  ["M9", 365.640, 240.416],
  ["M9", 365.640, 328.416],
  ["M9", 365.640, 332.416],
  ["M9", 365.640, 336.416],
  ["M9", 365.640, 340.416],
  ["M9", 415.640, 78.416],
  ["M9", 415.640, 82.416],
  ["M9", 415.640, 86.416],
  ["M9", 415.640, 90.416],
  ["M9", 415.640, 178.416],
  ["M9", 415.640, 182.416],
  ["M9", 415.640, 186.416],
  ["M9", 415.640, 190.416],
  ["M9", 415.640, 278.416],
  ["M9", 415.640, 282.416],
  ["M9", 415.640, 286.416],
  ["M9", 415.640, 290.416],
  ["M9", 465.640, 28.416],
  ["M9", 465.640, 32.416],
  ["M9", 465.640, 36.416],
  ["M9", 465.640, 40.416],
  ["M9", 465.640, 128.416],
  ["M9", 465.640, 132.416],
  ["M9", 465.640, 136.416],
  ["M9", 465.640, 140.416],
  ["M9", 465.640, 228.416],
  ["M9", 465.640, 232.416],
  ["M9", 465.640, 236.416],
  ["M9", 465.640, 240.416],
  ["M9", 465.640, 328.416],
  ["M9", 465.640, 332.416],
  ["M9", 465.640, 336.416],
  ["M9", 465.640, 340.416],
  ["M9", 515.640, 78.416],
  ["M9", 515.640, 82.416],
  ["M9", 515.640, 86.416],
  ["M9", 515.640, 90.416],
  ["M9", 515.640, 178.416],
  ["M9", 515.640, 182.416],
  ["M9", 515.640, 186.416],
  ["M9", 515.640, 190.416],
  ["M9", 515.640, 278.416],
  ["M9", 515.640, 282.416],
  ["M9", 515.640, 286.416],
  ["M9", 515.640, 290.416],
  ["M9", 565.640, 28.416],
  ["M9", 565.640, 32.416],
  ["M9", 565.640, 36.416],
  ["M9", 565.640, 40.416],
  ["M9", 565.640, 128.416],
  ["M9", 565.640, 132.416],
  ["M9", 565.640, 136.416],
  ["M9", 565.640, 140.416],
  ["M9", 565.640, 228.416],
  ["M9", 565.640, 232.416],
  ["M9", 565.640, 236.416],
  ["M9", 565.640, 240.416],
  ["M9", 565.640, 328.416],
  ["M9", 565.640, 332.416],
  ["M9", 565.640, 336.416],
  ["M9", 565.640, 340.416],
]
