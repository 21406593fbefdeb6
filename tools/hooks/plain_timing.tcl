# Plain timing

# Time by the library tables alone, as sign-off and the level above read the
# layout, without the aim's crosstalk and margins. The aim is kept in the
# database, so each stage that writes a view or times a routed layout turns it
# off again.
set_signoff_aim -off
