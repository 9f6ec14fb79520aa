# laypnr: the placer's seed (its default is 1)
set ::global_place_options [list -random_seed $::env(PLACE_SEED)]
