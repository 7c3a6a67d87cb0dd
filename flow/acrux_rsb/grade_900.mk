# settings of the top for the 900 MHz grade
