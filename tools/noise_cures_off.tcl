# The router buffers nets into and over hardened blocks, and resets, against crosstalk noise by default.
# No limit of the design asks for it and sign-off doesn't check noise; on the top it added some 13,000
# buffers at global route. The setting is kept in the database, so it holds for every later stage.
set_signoff_parts -noise_cures 0
