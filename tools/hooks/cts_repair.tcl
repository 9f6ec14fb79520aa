# laypnr: no buffering against crosstalk, which no limit of the design asks for
set_signoff_parts -noise_cures 0
