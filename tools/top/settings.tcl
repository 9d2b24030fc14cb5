# Layout tool settings of the top level

# Keep a buffer of its own on every port through all repairs, since sign-off wants a buffer
# at each digital port
set_opt_config -keep_port_buffers 1

# Leave out the cures against crosstalk on nets over and into the hardened blocks. No limit of
# the specification asks for them, and at this level they added over 12,000 buffers after
# global routing, around the partitions' north edges.
set_signoff_parts -noise_cures 0
puts "top tool settings: port buffers kept, crosstalk cures off"
