# Repair's own cures for coupling, which no limit asks for, put 45,400 buffers on the wires over the
# partitions at the top's global route and overflowed the spine. The setting is kept in the database.
set_signoff_parts -noise_cures 0
