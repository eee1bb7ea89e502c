# Router settings for the top's stages after placement

# Repair would also buffer every net into or over the slices against
# switching neighbours (13,175 nets and 25,562 buffers at the first global
# route, which then overflowed). No limit asks for that cure, so it is off.
set_signoff_parts -noise_cures 0

# Later repairs keep the buffers that the clock tree stage puts on the ports
set_opt_config -keep_port_buffers 1
