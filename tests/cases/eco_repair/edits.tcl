# A repair round with a wider setup margin than the route stage keeps, so
# that the round resizes and buffers cells on the routed layout.
repair_timing -setup -setup_margin 70
