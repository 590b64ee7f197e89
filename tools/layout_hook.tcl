# the router's repair also buffers nets against switching neighbours, which no limit of this block asks for
# and which can fill the channels, so that cure is turned off; the setting is kept in the database
set_signoff_parts -noise_cures 0
