# Plain timing on the routed layout

# Time as sign-off does, without the aim's crosstalk and margins. The aim is
# kept in the database, so a later stage turns it off again.
set_signoff_aim -off
