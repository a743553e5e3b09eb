# top outline, which also fixes the engine's aspect
set aspect 1.6
set top_margin 5.4
set band_height 40.0
set channel_width 12.0
