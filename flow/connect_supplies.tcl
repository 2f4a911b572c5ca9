# Port buffers from global placement reach the supply nets only when the
# global connection rules are applied again.
global_connect
