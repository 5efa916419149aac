# The platform gives M8 and M9 no resistance, and the top's bump straps lie there, so the flow's drop
# analysis in the final report stops (PSM-0021) without them. The values are the kit's extraction
# rules' (Metal 8 and Metal 9, RESOVER 0).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
