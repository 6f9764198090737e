# laypnr's repairs buffer the nets into hardened blocks and memories against crosstalk, which no limit of the
# project asks for; at the top that took over 5,000 buffers in the band and overflowed global routing. The
# setting is kept in the database, so it holds for every later stage.
set_signoff_parts -noise_cures 0
