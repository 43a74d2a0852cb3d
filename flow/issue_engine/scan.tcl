# Issue engine scan flops

swap_scan_flops scan_en
