# Turn the upsized NOR gate of the ECO test into an OR gate of the same drive
s/^\( *\)NOR2x2_ASAP7_75t_R _19186_ /\1OR2x2_ASAP7_75t_R _19186_ /
