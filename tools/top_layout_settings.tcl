# Layout tool settings of the top, kept in the database from the macro step on
# Timing and repair read the top as sign-off does, by the libraries' tables
# alone: no crosstalk, multi-input switching or late-data factor, which
# sign-off's timing does not apply and which cost the spine thousands of
# repair and hold buffers in chambeshi_are-route-2. Port delays are fixed
# budgets, not shares of the period.
set_signoff_aim -placed

# Every port keeps its buffer, which the electrical sign-off check asks for
set_opt_config -keep_port_buffers 1
