# Let signals route up to TopMetal1
set signal_layers {Metal2 TopMetal1}
