# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
power_upper_layer_rc
