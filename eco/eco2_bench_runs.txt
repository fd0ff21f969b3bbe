# Bench runs that the ECO 2 bench patch adds, one plusarg set a line
