# ============================================================================
# views_renamed_net.sed : first net of an extraction given an unknown name
# ============================================================================
0,/^\*D_NET /s/^\*D_NET [^ ]*/*D_NET views_renamed_net/
