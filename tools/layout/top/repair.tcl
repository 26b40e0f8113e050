# laypnr's repairs buffer nets over the hardened slices against crosstalk,
# which sign-off does not time. At the top that took about 4,600 buffers in
# the repair after global route, so those cures are turned off.
set_signoff_parts -noise_cures 0
