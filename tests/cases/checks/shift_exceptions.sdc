# One crossing's hold false path, as the lane's constraints write it
set_false_path -hold -from [get_cells u_fifo.write_pointer*] -to [get_pins u_fifo.u_write_pointer_sync.stage*/D]
