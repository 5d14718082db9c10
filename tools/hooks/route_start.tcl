# Crosstalk cures buffer nets that run over the SRAMs, which no limit asks
# for and which crowd the channels.
set_signoff_parts -noise_cures 0
