# written by signoff/power_sources.tcl from the layout
[power.sources]
VDD = [["M7", 4.392, 5.000], ["M7", 4.392, 25.000], ["M7", 4.392, 45.000], ["M7", 4.392, 65.000], ["M7", 4.392, 85.000], ["M7", 4.392, 105.000], ["M7", 4.392, 125.000], ["M7", 4.392, 145.000], ["M7", 15.192, 5.000], ["M7", 15.192, 25.000], ["M7", 15.192, 45.000], ["M7", 15.192, 65.000], ["M7", 15.192, 85.000], ["M7", 15.192, 105.000], ["M7", 15.192, 125.000], ["M7", 15.192, 145.000], ["M7", 25.992, 5.000], ["M7", 25.992, 25.000], ["M7", 25.992, 45.000], ["M7", 25.992, 65.000], ["M7", 25.992, 85.000], ["M7", 25.992, 105.000], ["M7", 25.992, 125.000], ["M7", 25.992, 145.000], ["M7", 36.792, 5.000], ["M7", 36.792, 25.000], ["M7", 36.792, 45.000], ["M7", 36.792, 65.000], ["M7", 36.792, 85.000], ["M7", 36.792, 105.000], ["M7", 36.792, 125.000], ["M7", 36.792, 145.000], ["M7", 47.592, 5.000], ["M7", 47.592, 25.000], ["M7", 47.592, 45.000], ["M7", 47.592, 65.000], ["M7", 47.592, 85.000], ["M7", 47.592, 105.000], ["M7", 47.592, 125.000], ["M7", 47.592, 145.000], ["M7", 58.392, 5.000], ["M7", 58.392, 25.000], ["M7", 58.392, 45.000], ["M7", 58.392, 65.000], ["M7", 58.392, 85.000], ["M7", 58.392, 105.000], ["M7", 58.392, 125.000], ["M7", 58.392, 145.000], ["M7", 69.192, 5.000], ["M7", 69.192, 25.000], ["M7", 69.192, 45.000], ["M7", 69.192, 65.000], ["M7", 69.192, 85.000], ["M7", 69.192, 105.000], ["M7", 69.192, 125.000], ["M7", 69.192, 145.000], ["M7", 79.992, 5.000], ["M7", 79.992, 25.000], ["M7", 79.992, 45.000], ["M7", 79.992, 65.000], ["M7", 79.992, 85.000], ["M7", 79.992, 105.000], ["M7", 79.992, 125.000], ["M7", 79.992, 145.000], ["M7", 90.792, 5.000], ["M7", 90.792, 25.000], ["M7", 90.792, 45.000], ["M7", 90.792, 65.000], ["M7", 90.792, 85.000], ["M7", 90.792, 105.000], ["M7", 90.792, 125.000], ["M7", 90.792, 145.000]]
VSS = [["M7", 3.080, 15.000], ["M7", 3.080, 35.000], ["M7", 3.080, 55.000], ["M7", 3.080, 75.000], ["M7", 3.080, 95.000], ["M7", 3.080, 115.000], ["M7", 3.080, 135.000], ["M7", 13.880, 15.000], ["M7", 13.880, 35.000], ["M7", 13.880, 55.000], ["M7", 13.880, 75.000], ["M7", 13.880, 95.000], ["M7", 13.880, 115.000], ["M7", 13.880, 135.000], ["M7", 24.680, 15.000], ["M7", 24.680, 35.000], ["M7", 24.680, 55.000], ["M7", 24.680, 75.000], ["M7", 24.680, 95.000], ["M7", 24.680, 115.000], ["M7", 24.680, 135.000], ["M7", 35.480, 15.000], ["M7", 35.480, 35.000], ["M7", 35.480, 55.000], ["M7", 35.480, 75.000], ["M7", 35.480, 95.000], ["M7", 35.480, 115.000], ["M7", 35.480, 135.000], ["M7", 46.280, 15.000], ["M7", 46.280, 35.000], ["M7", 46.280, 55.000], ["M7", 46.280, 75.000], ["M7", 46.280, 95.000], ["M7", 46.280, 115.000], ["M7", 46.280, 135.000], ["M7", 57.080, 15.000], ["M7", 57.080, 35.000], ["M7", 57.080, 55.000], ["M7", 57.080, 75.000], ["M7", 57.080, 95.000], ["M7", 57.080, 115.000], ["M7", 57.080, 135.000], ["M7", 67.880, 15.000], ["M7", 67.880, 35.000], ["M7", 67.880, 55.000], ["M7", 67.880, 75.000], ["M7", 67.880, 95.000], ["M7", 67.880, 115.000], ["M7", 67.880, 135.000], ["M7", 78.680, 15.000], ["M7", 78.680, 35.000], ["M7", 78.680, 55.000], ["M7", 78.680, 75.000], ["M7", 78.680, 95.000], ["M7", 78.680, 115.000], ["M7", 78.680, 135.000], ["M7", 89.480, 15.000], ["M7", 89.480, 35.000], ["M7", 89.480, 55.000], ["M7", 89.480, 75.000], ["M7", 89.480, 95.000], ["M7", 89.480, 115.000], ["M7", 89.480, 135.000]]
