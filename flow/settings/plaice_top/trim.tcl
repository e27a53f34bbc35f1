# A chain of the tree balance further than this from its clock pin (um) moves beside it. Legalisation leaves
# chains in front of registers and tree buffers up to 44 um from their pins (run P9), and those stay.
set tree_trim_reach 100.0

# The moved chains' nets are routed again, with two passes of antenna repair after
set antenna_rounds 2
