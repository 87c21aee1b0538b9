# Layout tool settings, kept in the database from the macro step on
# Timing and repair aim at the sign-off reading. Port delays are fixed
# budgets, not shares of the period, so they do not grow with it.
set_signoff_aim -ports 0

# Every port keeps its buffer, which the electrical sign-off check asks for
set_opt_config -keep_port_buffers 1
