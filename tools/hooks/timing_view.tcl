# Plain timing for a timing view

# The sign-off aim is kept in the database. A view takes the plain library
# timing, as the level above reads it.
set_signoff_aim -off
