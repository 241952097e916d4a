# Move the pin of one DAC strobe by 4 um along the east edge
s/RECT  2649 3374.18 2650 3374.38 ;/RECT  2649 3370.18 2650 3370.38 ;/
