# Sign-off aim after the constraints

# Time, repair and report as sign-off will read the layout, so that the
# slack at each stage foretells the sign-off slack.
set_signoff_aim
