# The repair weighs area against period. At the default price it stopped 1.8% of the period short
# of the clock with a quarter of the core's cell area still free (r09, RSZ-9933), so speed is
# priced ten times higher.
set_opt_config -area_per_period 10
