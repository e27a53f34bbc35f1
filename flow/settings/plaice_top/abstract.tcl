# Timing views of the top for integration, one corner a session
set view_corners {slow typ fast}
# Window kept clear of obstructions beside each pin of the abstract
set pin_window 0.5
