# Top constraints without the clear arcs

source constraints/tpg_top.sdc

# Leave the synchronizers' clear arcs out of the timing graph again, so that no assertion path exists
set ::sta_preset_clear_arcs_enabled 0
