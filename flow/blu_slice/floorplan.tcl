# SCAN FLOPS
scan_replace_flops scan_en
