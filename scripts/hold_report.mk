# Hold buffers of a layout, by the end they serve
