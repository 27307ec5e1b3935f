# ==============================================================================
# timer.tcl : router timer settings of the hand-off timing models
# ==============================================================================

# The router times two inputs of one gate that carry the same net as
# switching together, which adds up to 10 ps to such arcs (OA332x1 B2 and B3
# at SS). The sign-off timer takes them one by one, and so does the model.
set_joint_inputs 0
