# Timing views, one corner a session
set view_corners {slow typ fast}
