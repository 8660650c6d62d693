# IHP SG13G2 tool settings for both levels, once a design is loaded

# Wire estimates
source $platform_dir/setRC.tcl

# Cells kept from the resizer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Global routing capacity
set_global_routing_layer_adjustment Metal2-Metal5 0.3
