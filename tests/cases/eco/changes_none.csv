instance,master before,master after,change
