# Late settings of the 1.6 GHz grade

# CDF SRAM clocks 60 ps later than release 1.1's. The address path has no time to spare at
# 625 ps, and the read path has over 270 ps.
set cdf_clock_delay 90
