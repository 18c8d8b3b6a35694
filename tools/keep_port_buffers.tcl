# every port that switches keeps a buffer of its own through all later repairs
set_opt_config -keep_port_buffers 1
