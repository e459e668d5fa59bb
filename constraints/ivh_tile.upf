# SUPPLIES
# OpenROAD reads no supply commands. The tile's own VDD pins are joined to
# VDD_RING at the top, and VSS is shared with the top.

# DOMAINS
create_power_domain PD_TILE -elements {.}
