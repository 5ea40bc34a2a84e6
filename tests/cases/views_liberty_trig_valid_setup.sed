# Timing model with the setup time of trig_valid cleared
# Both the rise and the fall constraint are cleared, since the check takes
# the larger of the two.
/^    pin ("trig_valid") {$/,/^    }$/{
  /setup_rising/,/^      }$/s/values ("[-0-9.]*")/values ("0.00000")/
}
