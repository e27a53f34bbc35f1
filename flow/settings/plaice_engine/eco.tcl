# The ECO gives an SRAM input pin a new antenna cell only where its net has none within this distance (um).
# Detailed placement put the cells of global routing 40 to 70 um from most of their pins on run B9's engine,
# and up to 110 um, so a smaller reach would give nearly every pin a second cell.
set sram_antenna_reach 150.0
