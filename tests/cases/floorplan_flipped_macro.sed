# Placed DEF with power_ram turned to face north, away from the canceller
/u_core\.u_canceller\.power_ram\.macro /s/ FS + HALO/ N + HALO/
