# settings of the slice for the 900 MHz grade
