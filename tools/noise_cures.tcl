# laypnr buffers nets into and over hardened blocks against noise that no
# limit of the project asks about. At the top that put 7,000 repeaters on
# the broadcasts after global routing and filled the center channel, so the
# cures are turned off. The setting is kept in the database for later stages.
set_signoff_parts -noise_cures 0
