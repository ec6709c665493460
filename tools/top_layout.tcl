# Settings of the layout tool's own for the top, sourced by the floorplan hook
# Its repair would also buffer nets against crosstalk from their neighbours, above all the
# links that cross the tiles, which no limit of this design asks for. It is kept in the
# database, so it holds for every later stage.
set_signoff_parts -noise_cures 0
