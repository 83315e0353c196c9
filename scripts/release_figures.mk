# Figures of the known risks on the final layout
