# Unit repair settings

# Leave out the router's cures of nets that switching neighbours may
# disturb. No limit of the specification asks for them, and on global
# routes they put about 14,000 slew buffers into the spine.
set_signoff_parts -noise_cures 0
