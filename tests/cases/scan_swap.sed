# bad input for scripts/check_scan.py, in which chains 0 and 1 take each other's scan input
s/(scan_in\[0\])/(scan_in_swapped)/
s/(scan_in\[1\])/(scan_in[0])/
s/(scan_in_swapped)/(scan_in[1])/
