layout b
