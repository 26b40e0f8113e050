# laypnr's repairs buffer nets over the hardened slices against crosstalk,
# which sign-off does not time. At the top that took about 8,000 buffers,
# so those cures are turned off.
set_signoff_parts -noise_cures 0
