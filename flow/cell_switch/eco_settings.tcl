# Top ECO settings

# New nets of a change list
set eco_net_prefix eco_

# Routing of the changed nets
#
# The change is a few short nets between two spare clusters and their neighbours,
# so they keep to Metal2 and Metal3 and every other layer stays as the release has it.
set eco_routing_layers Metal2-Metal3
