# Layout settings of the 170 MHz grade
