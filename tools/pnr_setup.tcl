# Repair does not buffer nets against crosstalk, which no limit of the block asks for; on a large block
# these cures cost thousands of buffers and crowd the routing.
set_signoff_parts -noise_cures 0
