# Layout tool settings of the ECO session: its timing without the margins
# that set_signoff_aim adds for the wires and neighbours to come, since the
# ECO reads sign-off's own extraction of the finished layout.
set_signoff_aim -off
