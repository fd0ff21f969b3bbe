# Bench runs that the bench patch adds, one plusarg set a line
