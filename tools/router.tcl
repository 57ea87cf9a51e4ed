# laypnr's repair buffers wires into blocks and over them against crosstalk, which no limit of
# the specification asks for. The setting is kept in the database, so it holds from here on.
set_signoff_parts -noise_cures 0

# setup repair goes on past ends that it cannot close, such as scan_en into the clock gates,
# whose buffer tree is kept as built
set_opt_config -close_reachable 1
