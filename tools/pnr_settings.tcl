# The router's repairs also buffer nets against crosstalk, which no limit of
# the specification's asks for and which cost thousands of buffers on a block
# of this size, so those cures are off in every stage from the clock tree on.
set_signoff_parts -noise_cures 0
