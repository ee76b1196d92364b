# Detailed routing set-up

# Open met5 to the router, whose guides keep signals on met1 to met4 and put
# only the clock trunks on met5
set_routing_layers -signal met1-met5 -clock met4-met5
